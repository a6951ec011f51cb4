# Small flat-timing case: a clock period that no path can meet

create_clock -name clk -period 20 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_propagated_clock [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_input_delay -clock clk -max 5 [get_ports data_in]
set_input_delay -clock clk -min 0 [get_ports data_in]
set_output_delay -clock clk -max 5 [get_ports data_out]
set_output_delay -clock clk -min 0 [get_ports data_out]
