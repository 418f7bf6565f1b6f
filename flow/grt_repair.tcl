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
# nets again at once and then counts the whole grid's overflow, so T15's
# top took about 80 minutes for 6,209 cells. With GRT_HOLD_ESTIMATE set to
# placement, the bulk of the hold repair runs on wire estimates from
# placement inside one incremental route, and the rest on the global routes.
set hold_start [clock seconds]
if {$::env(GRT_HOLD_ESTIMATE) eq "placement"} {
  global_route -start_incremental
  estimate_parasitics -placement
  hold_passes $::env(ROUTE_HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "repair: hold on placement estimates, %d s, %.1f ps on global routes" \
    [expr {[clock seconds] - $hold_start}] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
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
