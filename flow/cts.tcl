source flow/load.tcl
source flow/clock.tcl
load_design $level_dir/3_place.odb
set ::flow_test_free 1
read_constraints $::env(SDC)
read_constraints $::env(FLOW_TEST_SDC)

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's mean over all layers.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set sram_clocks [detach_sram_clocks clk]
set block_clocks [detach_block_clocks clk]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets {*}$::env(CTS_ARGS)
attach_sram_clocks $sram_clocks $::env(CTS_LEAF_BUFFER)
detailed_placement

# PROPAGATED CLOCKS
# The port budgets count from the mean arrival of the registers, so the
# constraints are read again once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_constraints $::env(FLOW_TEST_SDC)
estimate_parasitics -placement
if {$::env(GATE_DELAY_STEP) > 0} {
  balance_clock_gates $::env(CTS_BUFFERS) SS $::env(GATE_DELAY_STEP)
}
align_port_registers $::env(PORT_REGISTER_OFFSET) $::env(CTS_LEAF_BUFFER) SS
if {[llength $block_clocks]} {
  attach_block_clocks $block_clocks clk $::env(CTS_ROOT_BUFFER) $::env(BLOCK_CLOCK_SPACING) SS
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew -digits 1

# REPAIR
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization 75
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20 -max_utilization 75
detailed_placement
optimize_mirroring
check_placement -verbose
check_constraints
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
report_stage 4_cts
sta::redirect_file_begin $level_dir/reports/4_cts_hold.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
sta::redirect_file_end
write_db $level_dir/4_cts.odb
