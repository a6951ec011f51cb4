# Drop estimate of the top grid at the floorplan
# The banks draw nine tenths of the top's power, so the grid can be judged
# before any top cell is placed. Each bank draws BANK_MW, and each supply is
# fed at the bump points that flow/pmem/bumps.py writes. The database is
# changed in this session only: the supply pins become plain wires and the
# bump points the pins.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ESTIMATE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_COMMON)/upper_rc.tcl
source $::env(BUMP_POINTS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# Port buffers
# At the floorplan they stand on their pins, off the rows, so they are
# taken out here to keep the grid check from failing on them.
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

# Bank power
set bank_watts [expr {$::env(BANK_MW) * 1e-3}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pmem_bank"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $bank_watts
  }
}

# Bump points as the supply pins
set half [expr {round(0.05 * $dbu)}]
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach point $bump_points($net_name) {
    set x [expr {round([lindex $point 0] * $dbu)}]
    set y [expr {round([lindex $point 1] * $dbu)}]
    odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
}

foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $::env(ESTIMATE_DIR)/$net_name.voltage.csv
}
