# Setup swaps of the ECO, judged with the slow corner alone, as sign-off
# does. With both corners in one session the port budgets count from one
# register chosen for both, and P12's ECO read +8.4 ps where sign-off read
# -2.4 ps on the texel inputs.
source flow/load.tcl
load_design $::env(ROUTED_DB)
read_spef $level_dir/5_3_eco.spef
set ::flow_test_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_constraints $::env(FLOW_TEST_SDC)
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
global_route -start_incremental

# The tool's Vt swap takes any cell of the same function and size. P12's
# ECO swapped 50 delay cells on the texel inputs (HB4xp67, 105 ps at SS) to
# BUFx4 at SLVT, which took 25 ps of hold at FF there, and P13 missed hold
# by 3.9 ps. Such a swap is turned into the same cell one Vt faster, which
# is then kept out of the next call, until the tool makes no such swap.
proc stem {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} stem
  return $stem
}

proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}

set crossed 0
for {set call 0} {$call < 5 && [sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {incr call} {
  repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_buffering
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set was [dict get $masters $name]
    set master [[$inst getMaster] getName]
    if {[stem $master] eq [stem $was]} continue
    set faster [faster_master $was]
    $inst swapMaster [expr {$faster eq "NULL" ? [[ord::get_db] findMaster $was] : $faster}]
    set_dont_touch [get_cells $name]
    incr changed
  }
  incr crossed $changed
  if {!$changed} break
}
puts "ECO: $crossed swaps to another cell of the same size turned into Vt swaps"
set after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set list [open $level_dir/5_3_eco_setup.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters [$inst getName]]} {
    puts $list [list [$inst getName] $master]
  }
}
close $list
puts [format "ECO: setup at SS alone, before %.1f ps, after %.1f ps" $before $after]
