source flow/load.tcl
load_design $level_dir/5_2_route.odb
set ::flow_test_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_constraints $::env(FLOW_TEST_SDC)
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
lassign [worst_slacks] setup_before hold_before
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
puts [format "ECO: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# REPAIR
# Setup is repaired by swapping cells on the failing paths to a faster Vt.
# Every Vt of a cell has the same footprint and pins, so placement and
# wiring stay as they are. Hold repair would need new buffers and new
# wiring, and the router's incremental mode broke down on trials (hundreds
# of thousands of violations on a partition), so a hold miss is only
# reported here and left to sign-off. The swaps run inside an incremental
# global route, without which the router's callback on each swap crashes.
if {$setup_before < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_buffering
  global_route -end_incremental
}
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
puts $script "read_db $level_dir/5_2_route.odb"
foreach swap $swaps {
  lassign $swap name master
  puts $script "\[\[ord::get_db_block\] findInst [list $name]\] swapMaster \[\[ord::get_db\] findMaster $master\]"
}
puts $script "write_db $level_dir/5_3_eco.odb"
close $script
exec openroad -no_init -no_splash -exit $level_dir/5_3_eco_swaps.tcl >@ stdout 2>@ stderr
