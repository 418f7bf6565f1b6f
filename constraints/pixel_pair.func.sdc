# CLOCK
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# The flow's repair after the clock tree leaves the test controls free, so
# that it also fixes hold on the shift paths.
if {![info exists ::flow_test_free]} {
  # Scan shift and test mode are held low in functional use.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# PORTS
# Every port is registered next to its pin, and the top reaches it through
# one corridor register. The outside takes 70% of the period, so the corridor
# wire keeps most of the cycle and the partition keeps 282 ps for its pin
# buffer and the port register's setup or clock-to-output.
set port_budget 656
source constraints/pixel_pair.ports.sdc
