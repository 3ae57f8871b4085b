# gcd with the port budgets of constraints/func.sdc: a load, derates and at_mean_arrival
create_clock -name clk -period 300 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_load 4 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
source /opt/signoff/sdc.tcl
set fabric_clock [at_mean_arrival clk]
set_input_delay {*}$fabric_clock -max 80 [get_ports {req_* resp_rdy}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {req_* resp_rdy}]
set_output_delay {*}$fabric_clock -max 80 [all_outputs]
set_output_delay {*}$fabric_clock -min 0 [all_outputs]
