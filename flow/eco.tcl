source flow/load.tcl
source flow/eco_slew.tcl

# NEW WIRING
# Clock leaves and register outputs over the slew limit that a Vt swap cannot
# mend are listed with the slow corner alone and rewired on the routed
# database first. A level with nothing to rewire goes on from its routed
# database as it is.
exec env CORNERS=SS openroad -no_init -no_splash -exit flow/eco_wiring.tcl >@ stdout 2>@ stderr
set routed $level_dir/5_2_route.odb
if {[file size $level_dir/5_3_eco_wiring.txt]} {
  exec openroad -no_init -no_splash -exit flow/eco_route.tcl >@ stdout 2>@ stderr
  set routed $level_dir/5_3_eco_route.odb
}
load_design $routed
set block [ord::get_db_block]

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc worst_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
file mkdir $level_dir/reports
extract $level_dir/5_3_eco.spef
set ::flow_test_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_constraints $::env(FLOW_TEST_SDC)
lassign [worst_slacks] setup_before hold_before
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
puts [format "ECO: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# REPAIR
# Setup is repaired by swapping cells on the failing paths to a faster Vt,
# found in a session with the slow corner alone (eco_setup.tcl), and hold
# by swapping cells on the failing paths to a slower one. Every Vt
# of a cell has the same footprint and pins, so placement and wiring stay
# as they are. New hold buffers would need new wiring, which costs a whole
# detailed route (see eco_route.tcl). The swaps run inside an incremental
# global route, without which the router's callback on each swap crashes.
exec env CORNERS=SS ROUTED_DB=$routed openroad -no_init -no_splash -exit flow/eco_setup.tcl >@ stdout 2>@ stderr
global_route -start_incremental
set list [open $level_dir/5_3_eco_setup.txt r]
foreach line [split [string trim [read $list]] \n] {
  if {$line eq ""} continue
  lassign $line name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
close $list

# The next faster Vt of a cell, or "" where it has none. Registers go no
# faster than LVT, because the kit update bans SLVT scan flops.
proc faster_master {master} {
  set name [$master getName]
  set steps {_ASAP7_75t_R _ASAP7_75t_L}
  if {![regexp {^(SDF|DFF)} $name]} {
    lappend steps _ASAP7_75t_L _ASAP7_75t_SL
  }
  foreach {from to} $steps {
    if {[string match *$from $name]} {
      set faster [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      return [expr {$faster eq "NULL" ? "" : $faster}]
    }
  }
  return ""
}

# PORT REGISTER CLOCKS
# Sign-off holds the port registers to 5% of the period of the registers'
# mean clock arrival, at every corner. On T16 the 64 resolve data registers
# under the copy of the resolve pin gate came out 59.7 ps late at SS, a
# buffer level deeper than those under the gate itself. The clock cells from
# such registers up to their clock gate, the gate included, go to a faster
# Vt one step at a time, while the late registers' offsets fall and setup
# and hold keep their slack. Lateness is judged at both corners, as
# sign-off judges it.
source flow/clock.tcl
set skew_target [expr {0.04 * $::env(CLOCK_PERIOD)}]
set port_registers [port_registers]

proc late_offsets {registers target} {
  set late {}
  foreach corner $::env(CORNERS) {
    dict for {inst offset} [port_register_offsets $registers $corner] {
      if {$offset > $target} {
        dict set late $inst [expr {[dict exists $late $inst] ? max($offset, [dict get $late $inst]) : $offset}]
      }
    }
  }
  return $late
}

# The latest offset and the sum of offsets over the registers and corners.
proc offset_range {registers} {
  set worst -1e9
  set total 0.0
  foreach corner $::env(CORNERS) {
    dict for {inst offset} [port_register_offsets $registers $corner] {
      set worst [expr {max($worst, $offset)}]
      set total [expr {$total + $offset}]
    }
  }
  return [list $worst $total]
}

set late [late_offsets $port_registers $skew_target]
set clock_cells {}
dict for {inst offset} $late {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} break
    dict set clock_cells [$driver getName] 1
    if {[string match ICG* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
}
set clock_swaps 0
if {[dict size $late]} {
  lassign [offset_range [dict keys $late]] skew_before current
  lassign [worst_slacks] setup_floor hold_floor
  set setup_floor [expr {min($setup_floor, 0.0)}]
  set hold_floor [expr {min($hold_floor, 0.0)}]
  for {set step 0} {$step < 2} {incr step} {
    foreach name [dict keys $clock_cells] {
      set db_inst [$block findInst $name]
      set master [$db_inst getMaster]
      set faster [faster_master $master]
      if {$faster eq ""} continue
      $db_inst swapMaster $faster
      lassign [offset_range [dict keys $late]] latest total
      lassign [worst_slacks] setup hold
      if {$total >= $current || $setup < $setup_floor || $hold < $hold_floor} {
        $db_inst swapMaster $master
        continue
      }
      set current $total
      incr clock_swaps
    }
  }
  puts [format "ECO: %d port registers over %.1f ps late at SS or FF, %d clock cells, %d Vt swaps, latest %.1f ps before, %.1f ps after" \
    [dict size $late] $skew_target [dict size $clock_cells] $clock_swaps $skew_before \
    [lindex [offset_range [dict keys $late]] 0]]
} else {
  puts [format "ECO: no port register over %.1f ps late at SS or FF" $skew_target]
}

# SLEW
# Drivers of nets over the slew limit after extraction go to a faster Vt.
# The flow's layer RC gives long M6 wires about 12% less capacitance than
# extraction, and the corridor buses to the partitions up to 40% less (T16),
# so INVx2 and INVx3 drivers there reached 432 ps at SS. A swap is kept
# while the hold slack at the driver's outputs stays at zero or above, and
# the hold rounds below leave the cell alone.

# The worst slack (slack_max or slack_min) at a cell's outputs, in ps.
proc slack_at {inst property} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set slew_tried {}
set slew_kept {}
set slew_swaps 0
set slew_before [llength [slew_violators]]
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach pin [slew_violators] {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} continue
    set iterm [sta::sta_to_db_pin $sta_pin]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal] && [[[$net_iterm getInst] getMaster] getType] eq "CORE"} {
        dict set drivers [[$net_iterm getInst] getName] 1
      }
    }
  }
  set swapped 0
  foreach name [dict keys $drivers] {
    if {[dict exists $slew_tried $name]} continue
    set db_inst [$block findInst $name]
    set master [$db_inst getMaster]
    set faster [faster_master $master]
    if {$faster eq ""} {
      dict set slew_tried $name 1
      continue
    }
    $db_inst swapMaster $faster
    if {[slack_at [get_cells $name] slack_min] < 0} {
      $db_inst swapMaster $master
      dict set slew_tried $name 1
      continue
    }
    dict set slew_kept $name 1
    incr slew_swaps
    incr swapped
  }
  if {!$swapped} break
}
puts [format "ECO: %d slew swaps to a faster Vt, slew violations %d before, %d after" \
  $slew_swaps $slew_before [llength [slew_violators]]]

# The next slower Vt of a cell, or "" where it has none.
proc slower_master {master} {
  set name [$master getName]
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      set slower [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      return [expr {$slower eq "NULL" ? "" : $slower}]
    }
  }
  return ""
}

# The worst setup slack at any pin of a register, in ps: a slower register
# launches later and may also need more setup time at its own inputs.
proc register_setup_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Each round takes every endpoint that misses hold and swaps the cell on its
# path nearest the endpoint that can still go slower, as long as the setup
# slack through that cell stays at SETUP_MARGIN or more. The launching
# register is the last candidate: T15's only hold miss after extraction was
# a scan path from one register's QN straight to the next one's SI, with no
# other cell on it. A swap that would break setup is undone and the cell is
# not tried again. The paths' cells are listed before any swap, since a swap
# retimes the design and frees the path objects.
set tried $slew_kept
set hold_swaps 0
for {set round 0} {$round < 40} {incr round} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    # The path's pins run from the endpoint back to the startpoint and on
    # into the launching clock; the walk stops at the launching register
    # or at a clock net, so that no clock buffer is swapped.
    set cells {}
    set first 1
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL"} continue
      set db_inst [$iterm getInst]
      set master [$db_inst getMaster]
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} break
      if {[$master isSequential]} {
        if {$first} {
          set first 0
          continue
        }
        set name [$db_inst getName]
        if {![dict exists $cells $name]} {
          dict set cells $name [list [get_cells -of_objects $pin] 1]
        }
        break
      }
      set first 0
      if {[$master getType] ne "CORE"} break
      set name [$db_inst getName]
      if {![dict exists $cells $name]} {
        dict set cells $name [list [get_cells -of_objects $pin] 0]
      }
    }
    lappend paths $cells
  }
  if {![llength $paths]} break
  set swapped 0
  foreach cells $paths {
    dict for {name entry} $cells {
      lassign $entry inst launching
      if {[dict exists $tried $name]} continue
      set db_inst [$block findInst $name]
      set master [$db_inst getMaster]
      set slower [slower_master $master]
      if {$slower eq ""} {
        dict set tried $name 1
        continue
      }
      $db_inst swapMaster $slower
      set slack [expr {$launching ? [register_setup_slack $inst] : [slack_at $inst slack_max]}]
      if {$slack < $::env(SETUP_MARGIN)} {
        $db_inst swapMaster $master
        dict set tried $name 1
        continue
      }
      incr hold_swaps
      incr swapped
      break
    }
  }
  if {!$swapped} break
}
global_route -end_incremental
puts [format "ECO: %d hold swaps to a slower Vt in %d rounds" $hold_swaps $round]
set swaps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne [dict get $masters [$inst getName]]} {
    lappend swaps [list [$inst getName] [[$inst getMaster] getName]]
  }
}
lassign [worst_slacks] setup_after hold_after
puts [format "ECO: %d cells swapped, after, setup %.1f ps, hold %.1f ps" [llength $swaps] $setup_after $hold_after]
if {$setup_after < 0 || $hold_after < 0} {
  puts [format "ECO: left for sign-off, setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
}

# ROUTED DATABASE
# Extraction drops the router's patches, so the swaps are applied to the
# routed database as read, in a session of its own. That session must not
# open an incremental global route. Its end removes the detailed wires of
# every net on a swapped cell, even where the swap was undone (T9b lost
# net10078 and net10086 this way). A session without a global router takes
# the swaps without the callback crash.
set script [open $level_dir/5_3_eco_swaps.tcl w]
puts $script "read_db $routed"
foreach swap $swaps {
  lassign $swap name master
  puts $script "\[\[ord::get_db_block\] findInst [list $name]\] swapMaster \[\[ord::get_db\] findMaster $master\]"
}
puts $script "write_db $level_dir/5_3_eco.odb"
close $script
exec openroad -no_init -no_splash -exit $level_dir/5_3_eco_swaps.tcl >@ stdout 2>@ stderr
