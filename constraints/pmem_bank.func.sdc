# pmem_bank, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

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

# Band inputs
set band_outside 600
set band_inputs [get_ports {
    rd_valid rd_kind* rd_macro* rd_beat* rd_pair* pass_galois* pass_modulus*
    wr_macro* wr_lo_valid wr_lo_row* wr_lo_data* wr_hi_valid wr_hi_row* wr_hi_data*
    fill_valid fill_macro* fill_row* fill_data*
    drain_valid drain_macro* drain_row* bank_id*
}]
set_input_delay {*}$core -max $band_outside $band_inputs
set_input_delay {*}$core -min 0 $band_inputs

# Reset
# rst_n drives the synchronous resets of every register here without an input register, so it takes a larger
# share inside and must be launched from a band register next to the column.
set reset_outside 400
set_input_delay {*}$core -max $reset_outside [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Band outputs
set band_outputs [get_ports {rd_data* rd_lo_dest* rd_hi_dest* drain_data* pair_busy pair_overflow}]
set_output_delay {*}$core -max $band_outside $band_outputs
set_output_delay {*}$core -min 0 $band_outputs

# Scan and test ports
# These run to the top's own pins, so their outside share is the top's 500 ps plus 200 ps of top wiring.
set test_outside 700
set test_inputs [get_ports {scan_in scan_en test_mode}]
set_input_delay {*}$core -max $test_outside $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $test_outside [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
