# Small clock-balance case: propagated clocks with the sign-off derates

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
