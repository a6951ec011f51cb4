# Small flat-timing case: the partition's budgets

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

set_input_delay -clock clk -max 600 [get_ports rd_beat]
set_input_delay -clock clk -min 0 [get_ports rd_beat]
set_output_delay -clock clk -max 600 [get_ports rd_data]
set_output_delay -clock clk -min 0 [get_ports rd_data]
