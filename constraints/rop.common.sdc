# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The texture SRAM has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# CLOCK CROSSINGS
# reg_clk and clk are asynchronous. The request and the acknowledge cross
# through two-flop synchronizers, and the address, data and read data are
# held stable until the synchronized level that qualifies them arrives two
# clocks later. Each crossing therefore needs only its delay bounded, to one
# core period, and a hold check between unrelated clocks means nothing.
set_max_delay 937.5 -from [get_clocks reg_clk] -to [get_clocks clk] -ignore_clock_latency
set_max_delay 937.5 -from [get_clocks clk] -to [get_clocks reg_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

proc budget_inputs {clock budget ports} {
  set_input_delay {*}$clock -max $budget $ports
  set_input_delay {*}$clock -min 0 $ports
}

proc budget_outputs {clock budget ports} {
  set_output_delay {*}$clock -max $budget $ports
  set_output_delay {*}$clock -min 0 $ports
}
