# pmem, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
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
# Functional mode runs with scan shift off and the clock gates' test enable low, so both are held at 0.
# The flow may set free_test_controls to time the scan enable tree and repair hold on the shift paths.
if {![info exists ::free_test_controls] || !$::free_test_controls} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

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

# Butterfly array, south edge
set_input_delay {*}$core -max 650 [get_ports {bf_wb_data* bf_wb_valid}]
set_input_delay {*}$core -min 0 [get_ports {bf_wb_data* bf_wb_valid}]
set_output_delay {*}$core -max 650 [get_ports {bf_rd_data* bf_rd_valid}]
set_output_delay {*}$core -min 0 [get_ports {bf_rd_data* bf_rd_valid}]

# Sequencer, west edge
set_input_delay {*}$core -max 450 [get_ports {seq_cmd* seq_valid}]
set_input_delay {*}$core -min 0 [get_ports {seq_cmd* seq_valid}]
set_output_delay {*}$core -max 450 [get_ports seq_ready]
set_output_delay {*}$core -min 0 [get_ports seq_ready]

# Fill and drain, north edge
set_input_delay {*}$core -max 550 [get_ports {fd_fill_data* fd_fill_valid fd_drain_ready}]
set_input_delay {*}$core -min 0 [get_ports {fd_fill_data* fd_fill_valid fd_drain_ready}]
set_output_delay {*}$core -max 550 [get_ports {fd_fill_ready fd_drain_data* fd_drain_valid}]
set_output_delay {*}$core -min 0 [get_ports {fd_fill_ready fd_drain_data* fd_drain_valid}]

# APB, west edge
set_input_delay {*}$apb -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan and test ports
# Chain 1 holds the pclk flops and every other chain is in clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max 500 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 500 [get_ports {scan_in[1]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$apb -max 500 [get_ports {scan_out[1]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[1]}]

# Resets
# Both resets are asynchronous at the pins and reach only the first flop of a two-flop synchronizer in each
# domain that takes them. So they get no input budget, their paths are bounded to one clk period, and hold is cut.
# Everything behind the synchronizer outputs is timed as ordinary paths of their clocks.
# The timing views read the list and the limit to write these inputs' arcs without the clock latency.
set latency_free_inputs {rst_n presetn}
set latency_free_limit 1000
set_max_delay -ignore_clock_latency $latency_free_limit -from [get_ports $latency_free_inputs]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing
# pclk and clk are asynchronous. Each APB access is a four-phase handshake whose request data stays stable while
# the request is high, so each direction is bounded to one clk period to let the data settle before the
# synchronized request or acknowledge uses it, and hold is cut across the synchronizers.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
