# gatesyn script for one level at the slow corner (SS, 0.63 V, 100 C)
set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries
# The first file sets the time unit, so a cell library (ps) goes ahead of the
# macros' views (ns).
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Cells
# DFFHQx4 has no scan twin, so every register must land on a DFFHQN that the
# floorplan step can swap for SDFH. Scan flops come only from that swap, and
# clock gates only from the RTL's wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers as written
# Registers stay by name and polarity, also where they are constant or equal
# from reset on, so that the sign-off register check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
foreach module $::env(BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $design {*}$::env(RTL_FILES)
link_design

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The clock gate of the wrapper stays, also where its enable is constant
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v
