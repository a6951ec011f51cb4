# Top power grid
# Rails on M1 and M2, M5 and M6 straps for the top's own cells, M7 straps
# that also pick up the banks' M6 supply pins, and M8 and M9 for power
# alone, with the supply pins on M9. The banks draw nine tenths of the
# power through their M6 pins, so M7 crosses each of them every 5.4 um, as
# densely as their own M6 straps run, and M8 and M9 every 10.8 um; at a
# quarter of that density the drop from M9 to the banks' pins alone was
# 3.4% (top run 8). The top's own cells sit densest in the edge strips and
# along the band's edges, where M6 straps fall inside the banks' keep-out,
# so M5 runs every 5.4 um too: at 10.8 um those rows dropped 2.6% (top
# run 9), where the banks' pins dropped 1.5%. The via arrays from M6 to M7 and from M8 to M9 get a
# wider cut pitch, because the default ones break the V6 spacing rule and
# the M8 to M9 wire rules of the deck. Straps of 1.6 um on M8 and M9 need
# 1.0 um between VDD and VSS by the technology LEF's wide-wire spacing.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell and top grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank grid: the M7 straps land on each bank's M6 supply pins
define_pdn_grid -name bank -voltage_domains CORE -macro -cells pmem_bank
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
