# Repair on global routes. grt.tcl sources this on its own routes, or runs
# it in a session of its own on the database it wrote after changing the
# clock tree, which is then routed again from scratch here.
if {![info exists ::grt_session]} {
  source flow/load.tcl
  source flow/groute.tcl
  load_design $level_dir/5_1_grt_clock.odb
  route_globally
  estimate_parasitics -global_routing
  set ::flow_test_free 1
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  read_constraints $::env(FLOW_TEST_SDC)
}

# REPAIR ON ROUTED PARASITICS
source flow/repair.tcl
repair_design -slew_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization 75
# Repair picks one delay cell for the whole pass, the largest. Where that
# cell breaks an input's setup budget it inserts nothing (P10: the texel
# return inputs, 79 ps of setup slack against 105 ps for HB4 at SS), so a
# second pass with the smallest delay cell alone takes what is left (about
# 35 ps at SS and 14 ps at FF). With HB2 as well, that pass put HB2 cells
# (63 ps at SS) on span inputs with less slack than that, and setup fell to
# -15.8 ps (P12 trial).
proc hold_passes {margin} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_hold_rounds $margin
  set_dont_use $::env(HOLD_CELLS)
  unset_dont_use $::env(HOLD_CELLS_SMALL)
  repair_hold_rounds $margin
}

# On global-route parasitics the tool routes every inserted delay cell's
# nets again and then counts the whole grid's overflow, so T15's top took
# about 80 minutes for 6,209 cells. With GRT_HOLD_ESTIMATE set to frozen, the
# bulk of the repair runs on the global routes' parasitics written out and
# read back, so that only the nets it changes are estimated anew, from
# placement. Placement estimates alone are no substitute: on T16 they put
# the clock pin of u_part3 47 ps earlier than the global routes did.
proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

set hold_start [clock seconds]
if {$::env(GRT_HOLD_ESTIMATE) eq "frozen"} {
  set spef $level_dir/5_1_grt_hold.spef
  estimate_parasitics -global_routing -spef_file $spef
  set routed [worst_hold]
  global_route -start_incremental
  estimate_parasitics -placement
  # With several corners the tool writes one file a corner, named by it
  foreach corner $::env(CORNERS) {
    set corner_spef [file rootname $spef]_$corner.spef
    read_spef -corner $corner [expr {[file exists $corner_spef] ? $corner_spef : $spef}]
  }
  set frozen [worst_hold]
  puts [format "repair: hold %.1f ps on the global routes, %.1f ps read back" $routed $frozen]
  # T16 read -45.3 ps back where the routes gave -46.0 ps; placement
  # estimates gave -115.9 ps
  if {abs($frozen - $routed) > 2.0} {
    error "repair: parasitics read back differ from the global routes'"
  }
  hold_passes $::env(ROUTE_HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "repair: hold on frozen parasitics, %d s, %.1f ps on global routes" \
    [expr {[clock seconds] - $hold_start}] [worst_hold]]
}
hold_passes $::env(ROUTE_HOLD_MARGIN)
puts [format "repair: hold repair took %d s" [expr {[clock seconds] - $hold_start}]]
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -global_routing
report_stage 5_1_grt
sta::redirect_file_begin $level_dir/reports/5_1_grt_hold.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end
write_db $level_dir/5_1_grt.odb
