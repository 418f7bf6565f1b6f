# CLOCKS
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# The flow's repair after the clock tree leaves the test controls free, so
# that it also fixes hold on the shift paths.
if {![info exists ::flow_test_free]} {
  # Scan shift, test mode and the scan inputs are held low in functional use.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

source constraints/rop.common.sdc

# SETUP INPUT
budget_inputs $core 375 [get_ports {setup_valid setup_start setup_data[*]}]
budget_outputs $core 375 [get_ports setup_ready]

# TEXTURE FILL AND MISS
budget_inputs $core 515 [get_ports {tex_fill_valid tex_fill_tag[*] tex_fill_data[*] tex_miss_ready}]
budget_outputs $core 515 [get_ports {tex_fill_ready tex_miss_valid tex_miss_data[*]}]

# TILE WRITE-OUT
budget_inputs $core 470 [get_ports resolve_ready]
budget_outputs $core 470 [get_ports {resolve_valid resolve_last resolve_tile[*] resolve_data[*]}]

# REGISTER PORT
budget_inputs $register 2250 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
budget_outputs $register 2250 [get_ports {cfg_ack cfg_rdata[*]}]

# RESETS
# Both resets are asserted asynchronously at the reset synchronizers and
# released in their own domain, so the assertion needs only a bound of one
# period of its domain, and hold against the pin means nothing.
set_max_delay 937.5 -from [get_ports rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -from [get_ports reg_rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports reg_rst_n]

# SCAN
# The chains carry data only while scan_en is high, and the shift mode times
# them. The scan outputs, driven by functional flops, carry nothing that the
# outside reads, so they keep only a bound: the outside takes what a register
# next to the pin would need (200 ps), and the chain end keeps the rest of
# the cycle for its wire to the left edge.

# Each scan port is budgeted on the clock of its chain. Chain 39 ends on a
# reg_clk flop, and a clk budget would add a false reg_clk to clk crossing at
# its pin.
set core_chains {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_chains $chain
}
budget_outputs $core 200 [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
budget_outputs $register 200 [get_ports {scan_out[39]}]

# The flow's repair reads the scan inputs free with the shift mode's hold
# budget, so that it also repairs hold from the pins to the first flop of
# each chain. The shift mode times their setup, at 10 ns.
if {[info exists ::flow_test_free]} {
  set_input_delay {*}$core 0 [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
  set_input_delay {*}$register 0 [get_ports {scan_in[39]}]
  set_false_path -setup -from [get_ports {scan_in[*]}]
}
