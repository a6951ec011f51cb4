# ORFS settings of the bank partition

export PLATFORM        = asap7
export DESIGN_NAME     = pmem_bank
export DESIGN_NICKNAME = pmem_bank

BANK_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
export FLOW_COMMON := $(abspath $(BANK_FLOW)/../common)

# Synthesis
# Synthesis runs ahead of the flow, which reads its netlist as it stands.
export VERILOG_FILES   = $(SYNTH_NETLIST_FILES)
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan
# The width gives 53% starting utilization with the scan flops in, and the
# height brings the top to 3:2 (runs/pmem_bank_3.rst). The two SRAM stacks
# sit against the north edge and leave an 11 um strip for the port
# registers. The width is a multiple of 0.432 um, so the top can place the
# bank with its pins on the M5 tracks.
export DIE_AREA              = 0 0 92.88 99.36
export CORE_AREA             = 0.216 1.08 92.664 98.82
export FLOORPLAN_UTILIZATION = 0.53
export FOOTPRINT_TCL         = $(BANK_FLOW)/pins.tcl
export PIN_SIDES             = bottom:*
export POST_FLOORPLAN_TCL    = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(BANK_FLOW)/macros.tcl
export MACRO_MASTERS         = fakeram_256x64
export MACRO_COUNT           = 4
export MACRO_SIDES           = west:MY east:R0

# The keep-out on the pin side leaves the router a channel to the M4 pins,
# and the strips behind it stay at low density for the hold buffers that
# every SRAM input will get.
export MACRO_ROWS_HALO_X     = 1.512
export MACRO_ROWS_HALO_Y     = 0.54
export MACRO_HOLD_STRIP      = 5.0
export MACRO_HOLD_DENSITY    = 40
export POST_TAPCELL_TCL      = $(BANK_FLOW)/hold_strips.tcl
export PDN_TCL               = $(BANK_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6

# Placement
# Buffer that a port without one gets, beside its pin
export PORT_BUFFER_CELL      = BUFx2_ASAP7_75t_R
export PLACE_DENSITY         = 0.60
# Spare clusters for metal-only fixes, fixed ahead of global placement
# (count and mix derived in the specification, Floorplan)
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_COMMON)/spares.tcl
export SPARE_CELLS           = INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
                               AO22x1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
export SPARE_TIE             = TIELOx1_ASAP7_75t_L L
export SPARE_CLUSTERS        = 60
export SPARE_REACH_UM        = 30
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export SCAN_CHAINS           = {clk scan_in scan_out}
export SCAN_BAND_UM          = 2.16
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/place_repair.tcl
