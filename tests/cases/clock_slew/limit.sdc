# Small clock-slew case: a clock-path limit that no clock pin meets

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_max_transition -clock_path 1 [get_clocks clk]
