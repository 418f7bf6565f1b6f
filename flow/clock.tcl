# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that they talk to. They are taken off the clock
# net before the tree is built and hung on the register tree afterwards.
proc detach_sram_clocks {clock_port} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set detached {}
  foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] || [$master getName] in $::env(BLOCKS)} continue
    $iterm disconnect
    lappend detached $iterm
  }
  puts "clock: [llength $detached] SRAM clock pins taken off $clock_port"
  return $detached
}

# Each SRAM gets a leaf buffer of its own, fed from the net that feeds the
# nearest leaf buffer of the register tree, so that it sits at the depth of
# the registers around it. Only buffers reached from the clock port through
# buffers alone count, since a leaf behind a clock gate carries a gated clock.
proc attach_sram_clocks {iterms buffer_master} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_register 0
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set master_name [[[$sink getInst] getMaster] getName]
      if {[string match BUF* $master_name]} {
        # The tree builder's dummy loads drive nothing
        set out [[[$sink getInst] findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } elseif {[regexp {^(SDF|DFF)} $master_name]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          lappend leaves [$driver getInst]
        }
      }
    }
  }
  if {![llength $leaves]} {
    error "clock: no leaf buffer of the ungated register tree found"
  }

  set by_macro {}
  foreach iterm $iterms {
    dict lappend by_macro [$iterm getInst] $iterm
  }
  set master [[ord::get_db] findMaster $buffer_master]
  dict for {macro pins} $by_macro {
    set pin_box [[lindex $pins 0] getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    set nearest ""
    set best 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    set feed [[$nearest findITerm A] getNet]
    set name [$macro getName]
    set buffer [odb::dbInst_create $block $master clkbuf_sram_[regsub -all {[^A-Za-z0-9]} $name _]]
    set net [odb::dbNet_create $block clknet_sram_[regsub -all {[^A-Za-z0-9]} $name _]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      $pin connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "clock: [dict size $by_macro] SRAMs hung on the register tree"
}

# PARTITION CLOCK PINS
# A partition's registers sit its own insertion delay behind its clock pin,
# so its pin must be reached that much ahead of the top's registers. The
# tree builder would balance the pin like a register, so the pins are taken
# off before the tree and given branches of their own after it.
proc detach_block_clocks {clock_port} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set detached {}
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ni $::env(BLOCKS)} continue
    $iterm disconnect
    lappend detached $iterm
  }
  puts "clock: [llength $detached] partition clock pins taken off $clock_port"
  return $detached
}

# Mean of a partition's shortest and longest clock path in its timing model
proc block_insertion_delay {master corner} {
  set model [open $::env(BUILD)/$master/${master}_$corner.lib r]
  set text [read $model]
  close $model
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "clock: no $kind in the $corner timing model of $master"
    }
    lappend delays $value
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

proc clock_arrival_at {pin_name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

# Each pin gets a chain of buffers from the clock port along the corridor
# that leads to it, one every SPACING um: west and then up to the upper
# pair, down the notch channel and then east to the lower pair. Delay
# buffers at the chain's start then bring the pin to the registers' mean
# arrival less the partition's insertion delay.
proc attach_block_clocks {iterms clock_port buffer_master spacing corner} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set port_net [[$block findBTerm $clock_port] getNet]
  set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  set start_x [$port_box xCenter]
  set start_y [expr {[$port_box yMin] - 2000}]
  set chains {}

  foreach iterm $iterms {
    set inst [$iterm getInst]
    set name [regsub -all {[^A-Za-z0-9]} [$inst getName] _]
    set pin_box [$iterm getBBox]
    set end_x [$pin_box xCenter]
    set end_y [expr {[$pin_box yMin] - 4000}]
    if {$end_y > $start_y} {
      set corner_point [list $end_x $start_y]
    } else {
      set corner_point [list $start_x $end_y]
    }
    set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    set count [expr {max(1, int(ceil($length / double([ord::microns_to_dbu $spacing]))))}]

    # Buffers at equal steps along the two legs, the last one at the pin
    set net $port_net
    set chain {}
    for {set index 1} {$index <= $count} {incr index} {
      set travel [expr {$length * $index / double($count)}]
      set first_leg [expr {abs([lindex $corner_point 0] - $start_x) + abs([lindex $corner_point 1] - $start_y)}]
      if {$travel <= $first_leg} {
        set fraction [expr {$first_leg > 0 ? $travel / $first_leg : 1.0}]
        set x [expr {$start_x + ([lindex $corner_point 0] - $start_x) * $fraction}]
        set y [expr {$start_y + ([lindex $corner_point 1] - $start_y) * $fraction}]
      } else {
        set second_leg [expr {$length - $first_leg}]
        set fraction [expr {($travel - $first_leg) / $second_leg}]
        set x [expr {[lindex $corner_point 0] + ($end_x - [lindex $corner_point 0]) * $fraction}]
        set y [expr {[lindex $corner_point 1] + ($end_y - [lindex $corner_point 1]) * $fraction}]
      }
      set buffer [odb::dbInst_create $block $master clkbuf_${name}_$index]
      set out [odb::dbNet_create $block clknet_${name}_$index]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      lappend chain $buffer
      set net $out
    }
    $iterm connect $net
    dict set chains [$inst getName]/[[$iterm getMTerm] getName] $chain
  }

  # DELAY TO THE REGISTERS' MEAN
  # A far partition's chain can take longer than the insertion delay that
  # it must lead by. The register tree then gets delay buffers at its root,
  # and the near partitions get them at the start of their chains.
  estimate_parasitics -placement
  set targets {}
  set register_mean 0.0
  for {set root_delays 0} {$root_delays <= 10} {incr root_delays} {
    set register_mean [mean_clock_arrival clk $corner]
    set late 0.0
    dict for {pin_name chain} $chains {
      set insertion [block_insertion_delay [[[$block findInst [file dirname $pin_name]] getMaster] getName] $corner]
      dict set targets $pin_name [expr {$register_mean - $insertion}]
      set late [expr {max($late, [clock_arrival_at $pin_name $corner] - [dict get $targets $pin_name])}]
    }
    if {$late < 10.0} break
    set chain_starts [lmap chain [dict values $chains] {lindex $chain 0}]
    set root_sinks {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ni $chain_starts} {
        lappend root_sinks $iterm
      }
    }
    insert_clock_delay $root_sinks $master clkdelay_root_$root_delays [list $start_x $start_y]
    estimate_parasitics -placement
  }

  dict for {pin_name chain} $chains {
    set name [regsub -all {[^A-Za-z0-9]} [file dirname $pin_name] _]
    set first [lindex $chain 0]
    set target [dict get $targets $pin_name]
    set arrival [clock_arrival_at $pin_name $corner]
    for {set added 0} {$arrival < $target - 10.0 && $added < 20} {incr added} {
      set first [insert_clock_delay [list [$first findITerm A]] $master clkdelay_${name}_$added \
        [$first getLocation]]
      estimate_parasitics -placement
      set arrival [clock_arrival_at $pin_name $corner]
    }
    puts [format "clock: %s at %.1f ps for %.1f ps (registers %.1f ps), %d buffers, %d delay buffers" \
      $pin_name $arrival $target $register_mean [llength $chain] $added]
  }
  puts "clock: $root_delays delay buffers at the root of the register tree"
}

# One buffer in front of some sinks of a net, placed at a location
proc insert_clock_delay {sinks master name location} {
  set block [ord::get_db_block]
  set feed [[lindex $sinks 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# PORT REGISTERS
# The port budgets count from the registers' mean arrival, and sign-off
# holds the port registers to within 5% of the period of it. Registers found
# from a port through buffers alone that the tree left more than LIMIT ps
# late get a sibling leaf buffer of their own, and early ones a leaf buffer
# below their own; a move stays only where it brings its registers nearer.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(clk|reg_clk|rst_n|reg_rst_n|scan_en|test_mode|scan_in|scan_out)} [$bterm getName]]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master_name [[$inst getMaster] getName]
          if {[regexp {^(SDF|DFF)} $master_name]} {
            dict set found $inst 1
          } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
            foreach other [$inst getITerms] {
              if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}

# Each register's clock arrival on clk at one corner, by instance name as
# the database spells it
proc register_arrivals {corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [string map {\\ {}} [get_full_name [$pin instance]]] \
      [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $arrivals
}

proc port_register_offsets {registers corner} {
  set arrivals [register_arrivals $corner]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set offsets {}
  foreach inst $registers {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $arrivals $name]} {
      dict set offsets $inst [expr {[dict get $arrivals $name] - $mean}]
    }
  }
  return $offsets
}

proc align_port_registers {limit buffer_master corner} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set registers [port_registers]
  set offsets [port_register_offsets $registers $corner]
  set groups {}
  dict for {inst offset} $offsets {
    if {abs($offset) <= $limit} continue
    set clock_pin [$inst findITerm CLK]
    set leaf_net [$clock_pin getNet]
    set leaf ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    dict lappend groups [list $leaf [expr {$offset > 0}]] $clock_pin
  }

  # A late group gets a copy of its leaf buffer beside it, fed from the same
  # net, with only the group as load. An early group gets a buffer below its
  # leaf. A move stays only where its group's worst offset falls.
  set index 0
  set moves {}
  dict for {key pins} $groups {
    lassign $key leaf late
    set buffer [odb::dbInst_create $block [expr {$late ? [$leaf getMaster] : $master}] clkbuf_port_$index]
    set net [odb::dbNet_create $block clknet_port_$index]
    $net setSigType CLOCK
    if {$late} {
      [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    } else {
      [$buffer findITerm A] connect [[$leaf findITerm Y] getNet]
    }
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    lappend moves [list $leaf $buffer $net $pins]
    incr index
  }
  estimate_parasitics -placement
  set after [port_register_offsets $registers $corner]
  set kept 0
  set moved 0
  foreach move $moves {
    lassign $move leaf buffer net pins
    set before_worst 0.0
    set after_worst 0.0
    foreach pin $pins {
      set inst [$pin getInst]
      set before_worst [expr {max($before_worst, abs([dict get $offsets $inst]))}]
      if {[dict exists $after $inst]} {
        set after_worst [expr {max($after_worst, abs([dict get $after $inst]))}]
      } else {
        set after_worst inf
      }
    }
    if {$after_worst < $before_worst} {
      incr kept
      incr moved [llength $pins]
      continue
    }
    set leaf_net [[$leaf findITerm Y] getNet]
    foreach pin $pins {
      $pin disconnect
      $pin connect $leaf_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  if {$kept < [llength $moves]} {
    estimate_parasitics -placement
  }
  set worst 0.0
  set worst_name ""
  dict for {inst offset} [port_register_offsets $registers $corner] {
    if {abs($offset) > $worst} {
      set worst [expr {abs($offset)}]
      set worst_name "[$inst getName] (was [format %.1f [dict get $offsets $inst]] ps)"
    }
  }
  puts [format "clock: %d port registers, %d moved to %d new leaf buffers (%d tried, %d undone), worst offset now %.1f ps at %s" \
    [dict size $offsets] $moved $kept [llength $moves] [expr {[llength $moves] - $kept}] \
    $worst $worst_name]
}

# CLOCK GROUPS
# The tree builder balances the branches of its clock gates by its own
# latency estimate and puts delay buffers in front of the branches that it
# finds early. Timed with clock wires on M5, those buffers left some gated
# groups 130 ps after the registers' median at SS (T11), so they are taken
# out and the groups are balanced here on the same timing as the rest of the
# flow. A group is a clock gate with every register below it, or a leaf
# buffer of the ungated tree with its registers. An early group gets delay
# buffers in front, one for each STEP ps.
proc remove_tree_delay_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach sink [$out_net getITerms] {
      if {[$sink getInst] eq $inst} continue
      $sink disconnect
      $sink connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
  }
  puts "clock: $removed delay buffers of the tree builder removed"
}

proc clock_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
      set registers [reached_through_buffers [[$inst findITerm GCLK] getNet]]
    } elseif {[string match BUF* $master_name]} {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
      set registers {}
      foreach sink [$out getITerms] {
        if {[$sink isInputSignal] && [regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} {
          lappend registers [$sink getInst]
        }
      }
      if {![llength $registers]} continue
      # Below a clock gate the gate is the group
      set driver_net [[$inst findITerm A] getNet]
      set gated 0
      for {set depth 0} {$depth < 20 && $driver_net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$driver_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]]} {
          set gated 1
          break
        }
        set driver_net [[$driver findITerm A] getNet]
      }
      if {$gated} continue
    } else {
      continue
    }
    dict set groups $inst $registers
  }
  return $groups
}

proc group_offsets {groups arrivals mean} {
  set offsets {}
  dict for {inst registers} $groups {
    set times {}
    foreach register $registers {
      set name [string map {\\ {}} [$register getName]]
      if {[dict exists $arrivals $name]} {
        lappend times [dict get $arrivals $name]
      }
    }
    if {[llength $times]} {
      dict set offsets $inst [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    }
  }
  return $offsets
}

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc balance_clock_groups {buffer_master corner step} {
  set master [[ord::get_db] findMaster $buffer_master]
  remove_tree_delay_buffers
  estimate_parasitics -placement
  set groups [clock_groups]
  set arrivals [register_arrivals $corner]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

  # LATE PORT GATES
  # A gate whose registers include port registers and come late is fed from
  # the net above its driver, one level a round, where that brings them
  # nearer. Only these gates are moved, since the port budgets bind them;
  # moving every late gate loaded the upper nets and made other groups later
  # (90th percentile at SS from 452 to 484 ps).
  set ports [dict create]
  foreach inst [port_registers] {
    dict set ports $inst 1
  }
  set port_gates {}
  dict for {inst registers} $groups {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach register $registers {
      if {[dict exists $ports $register]} {
        lappend port_gates $inst
        break
      }
    }
  }
  set lifted 0
  for {set round 0} {$round < 4} {incr round} {
    set offsets [group_offsets $groups $arrivals $mean]
    set moves {}
    foreach inst $port_gates {
      if {![dict exists $offsets $inst] || [dict get $offsets $inst] < $step / 2.0} continue
      set before [dict get $offsets $inst]
      set pin [$inst findITerm CLK]
      set driver ""
      foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
      set old_net [$pin getNet]
      $pin disconnect
      $pin connect [[$driver findITerm A] getNet]
      lappend moves [list $inst $pin $old_net $before]
    }
    if {![llength $moves]} break
    estimate_parasitics -placement
    set arrivals [register_arrivals $corner]
    set offsets [group_offsets $groups $arrivals $mean]
    set kept 0
    foreach move $moves {
      lassign $move inst pin old_net before
      if {[dict exists $offsets $inst] && abs([dict get $offsets $inst]) < abs($before)} {
        incr kept
        continue
      }
      $pin disconnect
      $pin connect $old_net
    }
    incr lifted $kept
    if {$kept < [llength $moves]} {
      estimate_parasitics -placement
      set arrivals [register_arrivals $corner]
    }
    if {!$kept} break
  }

  # EARLY GROUPS
  set delayed 0
  set added 0
  dict for {inst offset} [group_offsets $groups $arrivals $mean] {
    set count [expr {int(floor(-$offset / $step + 0.5))}]
    set pin [clock_input $inst]
    for {set index 0} {$index < $count} {incr index} {
      set pin [[insert_clock_delay [list $pin] $master \
        clkdelay_group_${delayed}_$index [$inst getLocation]] findITerm A]
      incr added
    }
    incr delayed [expr {$count > 0}]
  }
  estimate_parasitics -placement
  puts "clock: [dict size $groups] groups, [llength $port_gates] with port registers, $lifted moves up the tree, $added delay buffers in front of $delayed groups, register mean [format %.1f $mean] ps"
}

proc reached_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set inst [$sink getInst]
      lappend found $inst
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}
