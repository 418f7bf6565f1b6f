# Repair on global routes. grt.tcl sources this on its own routes, or runs
# it in a session of its own on the database it wrote after changing the
# clock tree, which is then routed again from scratch here.
if {![info exists ::grt_session]} {
  source flow/load.tcl
  source flow/groute.tcl
  load_design $level_dir/5_1_grt_clock.odb
  set ::flow_test_free 1
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  read_constraints $::env(FLOW_TEST_SDC)
  route_globally
  estimate_parasitics -global_routing
}

# REPAIR ON ROUTED PARASITICS
repair_design -slew_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization 75
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent 20 -max_utilization 75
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
