# SCAN FLOP SWAP
# Each DFFHQNx<n> becomes SDFHx<n> of the same Vt. The kit's SDFH has only
# QN, as the plain flop does, so no output logic changes. Until the chains
# are stitched every SI is tied to its own QN: this needs no tie cells and
# keeps shift a no-op.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    if {[dict get $nets QN] eq "NULL"} {
      set own [odb::dbNet_create $block ${name}_scan_qn]
      [$scan_inst findITerm QN] connect $own
      dict set nets QN $own
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# SCAN CHAINS
# Flops of one clock are cut into vertical stripes of equal count, one
# chain per stripe. Each chain climbs the left half of its stripe and comes
# down the right half, so it starts and ends near the bottom edge where the
# scan pins are. With a band height, each half is walked in horizontal bands
# of that height, across and back. A stripe that ends in a corridor is much
# wider than high there, and sorted by height alone its chain crossed the
# corridor at nearly every flop (226 hops across one point under P2, T23).
proc stitch_scan_chains {clock_name chain_numbers max_length {band 0}} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set chain_count [llength $chain_numbers]
  set flop_count [llength $flops]
  # Longer chains are still stitched, so that placement goes on, and the
  # floorplan check reports them.
  if {$flop_count > $chain_count * $max_length} {
    puts "scan: WARNING $flop_count flops on $clock_name exceed $chain_count chains of $max_length"
  }

  set by_x [lsort -integer -index 1 [lmap inst $flops {
    lassign [$inst getLocation] x y
    list $inst $x $y
  }]]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set stripe [lrange $by_x $first $last]
    set half [expr {[llength $stripe] / 2}]
    set up [lrange $stripe 0 [expr {$half - 1}]]
    set down [lrange $stripe $half end]
    if {$band > 0} {
      set up [snake_order $up [ord::microns_to_dbu $band] increasing]
      set down [snake_order $down [ord::microns_to_dbu $band] decreasing]
    } else {
      set up [lsort -integer -index 2 $up]
      set down [lsort -integer -decreasing -index 2 $down]
    }
    lappend chains [lmap entry [concat $up $down] {lindex $entry 0}]
  }

  foreach number $chain_numbers order $chains {
    set order [move_synchronizer_from_end $order]
    set scan_in [$block findBTerm scan_in\[$number\]]
    set scan_out [$block findBTerm scan_out\[$number\]]
    set previous [scan_input_net $block $scan_in]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    drive_scan_output $block $scan_out $previous
    puts "scan: chain $number on $clock_name, [llength $order] flops"
  }
  remove_dangling_ties $block
}

# Entries {inst x y} in bands of the given height, taken in the given
# direction of height, each band across in the other direction to the last.
proc snake_order {entries band direction} {
  set bands [dict create]
  foreach entry $entries {
    dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
  }
  set order {}
  set across increasing
  foreach key [lsort -integer -$direction [dict keys $bands]] {
    lappend order {*}[lsort -integer -$across -index 1 [dict get $bands $key]]
    set across [expr {$across eq "increasing" ? "decreasing" : "increasing"}]
  }
  return $order
}

# A chain must not end on the first stage of a synchronizer, whose output
# may be metastable when shift starts: move such a flop to the chain head.
proc move_synchronizer_from_end {order} {
  set last [lindex $order end]
  set cell [get_cells -quiet [$last getName]]
  if {$cell eq ""} {
    error "scan: no timing view of [$last getName]"
  }
  set own_clock [get_name [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks]]
  set data_pin [get_pins -of_objects $cell -filter "name == D"]
  foreach path [find_timing_paths -to $data_pin -path_delay max -endpoint_path_count 20 -group_path_count 20] {
    set start_clock [get_property $path startpoint_clock]
    if {$start_clock eq "" || [get_name $start_clock] ne $own_clock} {
      puts "scan: [$last getName] moved to the chain head"
      return [concat [list $last] [lrange $order 0 end-1]]
    }
  }
  return $order
}

proc scan_input_net {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# The RTL ties scan_out low, so its port is moved off the tie net.
proc drive_scan_output {block bterm net} {
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
  }
  $bterm connect $net
}

# The tie cells that drove the scan outputs in the RTL, and the buffers that
# synthesis put between them and the ports, now drive nothing. They are
# removed back to the tie, since the netlist writer would otherwise give
# their dead net the port's name as a second driver.
proc remove_dangling_ties {block} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
      set net "NULL"
      set input "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        } elseif {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      if {$input ne "NULL" && ![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
        odb::dbNet_destroy $input
      }
      incr removed
    }
  }
}
