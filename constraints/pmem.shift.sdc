# pmem, scan shift mode (ps, fF)

# Shift clocks
# The tester drives both clocks at 100 MHz, and they stay asynchronous because no chain crosses between them.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock transition
# The slowest stage of the trees as built, with room for a rebuilt tree, as derived in the constraints document
set_max_transition -clock_path 90 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its delays are derated by 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Test controls
# Shift selects the scan input of every flop and opens every clock gate, so both controls are held at 1.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
# Timing views are written without drivers, since the model would count the clock port's driver into every arc.
if {![info exists ::writing_timing_views] || !$::writing_timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set outside 4000

# Core ports
set core_inputs [get_ports {
    bf_wb_data* bf_wb_valid seq_cmd* seq_valid fd_fill_data* fd_fill_valid fd_drain_ready
    scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
}]
set core_outputs [get_ports {
    bf_rd_data* bf_rd_valid seq_ready fd_fill_ready fd_drain_data* fd_drain_valid
    scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
}]
set_input_delay {*}$core -max $outside $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $outside $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB ports and the pclk chain
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[1]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[1]}]
set_input_delay {*}$apb -max $outside $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $outside $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Resets
# Both resets are asynchronous at the pins and reach only the first flop of a two-flop synchronizer in each
# domain that takes them. So they get no input budget, their paths are bounded to 1 ns as in functional mode, and hold is cut.
# Everything behind the synchronizer outputs is timed as ordinary paths of their clocks.
# The timing views read the list and the limit to write these inputs' arcs without the clock latency.
set latency_free_inputs {rst_n presetn}
set latency_free_limit 1000
set_max_delay -ignore_clock_latency $latency_free_limit -from [get_ports $latency_free_inputs]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing
# The functional handshake paths between pclk and clk stay in the netlist during shift. They keep the
# functional bound of 1 ns, and hold is cut across the synchronizers as in functional mode.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
