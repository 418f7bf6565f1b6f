# Setup swaps of the ECO, judged with the slow corner alone, as sign-off
# does. With both corners in one session the port budgets count from one
# register chosen for both, and P12's ECO read +8.4 ps where sign-off read
# -2.4 ps on the texel inputs.
source flow/load.tcl
load_design $level_dir/5_2_route.odb
set ::flow_test_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_constraints $::env(FLOW_TEST_SDC)
read_spef $level_dir/5_3_eco.spef
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
global_route -start_incremental
if {$before < 0} {
  repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_buffering
}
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
