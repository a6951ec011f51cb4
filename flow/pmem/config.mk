# ORFS settings of the top level

export PLATFORM        = asap7
export DESIGN_NAME     = pmem
export DESIGN_NICKNAME = pmem

TOP_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
export TOP_FLOW
export FLOW_COMMON := $(abspath $(TOP_FLOW)/../common)
export BANK_VIEWS  := $(abspath $(TOP_FLOW)/../../build/pmem_bank/views)

# Synthesis
# Synthesis runs ahead of the flow and keeps each bank as one instance. The
# SRAM view is read too, as sign-off does, since the constraints derate it.
export VERILOG_FILES   = $(SYNTH_NETLIST_FILES)
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(BANK_VIEWS)/pmem_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/pmem_bank_SS.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan
# South to north: the butterfly strip, banks 4 to 7 (MX), the crossbar
# band, banks 0 to 3 (R0) and the fill/drain strip, 273.24 um in all. The
# width follows at 3:2 (runs/pmem_bank_3.rst). The bank rows are pushed east,
# 8.208 um apart, and the command port, APB registers and synchronizers
# take a west end of 10.8 um. The banks fill most of the core, so the
# starting utilization is set by the outline, not chosen.
export DIE_AREA              = 0 0 412.128 273.24
export CORE_AREA             = 0.432 1.08 411.696 272.16
export FLOORPLAN_UTILIZATION = 0.70
export TOP_SOUTH_STRIP       = 10.26
export TOP_BAND              = 54.0
export BANK_GAP              = 8.208
export BANK_EAST_MARGIN      = 4.32
export FOOTPRINT_TCL         = $(TOP_FLOW)/pins.tcl
export PIN_SIDES             = bottom:bf_* top:fd_* top:scan_*[[][2-5]] bottom:scan_*[[][6-9]] left:*
export POST_FLOORPLAN_TCL    = $(FLOW_COMMON)/scan_swap.tcl
# The reset synchronizers and the core's APB request synchronizer are plain
# flops. They stay off the scan chains, as the synchronizers of earlier
# layouts did, so that in shift the resets still reach only theirs.
export SCAN_EXCLUDE          = u_core_reset.* u_core_reset_apb.* u_apb_reset.* u_regs.u_request_sync.*
export MACRO_PLACEMENT_TCL   = $(TOP_FLOW)/macros.tcl
export MACRO_MASTERS         = pmem_bank
export MACRO_COUNT           = 8
export MACRO_SIDES           = north:R0 south:MX
export POST_MACRO_PLACE_TCL  = $(TOP_FLOW)/regions.tcl

# The keep-out beside the banks is wider than half the gap between them, so
# the channels hold no rows: rows that short would get no taps.
export MACRO_ROWS_HALO_X     = 4.32
export MACRO_ROWS_HALO_Y     = 0.54
export PDN_TCL               = $(TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# Placement
# Buffer that a port without one gets, beside its pin
export PORT_BUFFER_CELL      = BUFx2_ASAP7_75t_R
# The port buffers are made at the floorplan, inside the port regions.
export DONT_BUFFER_PORTS     = 1
export PLACE_DENSITY         = 0.60
# Spare clusters for metal-only fixes, fixed ahead of global placement
# (count and mix derived in the specification, Floorplan)
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_COMMON)/spares.tcl
export SPARE_CELLS           = INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
                               AO22x1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
export SPARE_TIE             = TIELOx1_ASAP7_75t_L L
export SPARE_CLUSTERS        = 130
export SPARE_REACH_UM        = 30
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export SCAN_CHAINS           = {clk scan_in[0] scan_out[0]} {pclk scan_in[1] scan_out[1]}
export SCAN_BAND_UM          = 2.16
export SCAN_BLOCKS           = pmem_bank
export SCAN_PASSES           = {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]} {scan_in[4] scan_out[4]} {scan_in[5] scan_out[5]} {scan_in[6] scan_out[6]} {scan_in[7] scan_out[7]} {scan_in[8] scan_out[8]} {scan_in[9] scan_out[9]}
# Each bank's scan output drives its chain's top pin across the bank: a
# buffer beside the bank's pin takes that wire, ahead of the common repair
# (flow/common/block_output_buffers.tcl). It is a strong SLVT buffer, since
# it drives 110 to 160 um of wire on a path whose budget is the scan
# output's: with the port buffers' BUFx2 (RVT), which repair left as it
# was, top run 28 missed that budget by 23.7 ps at scan_out[2] and [6].
export POST_DETAIL_PLACE_TCL    = $(TOP_FLOW)/place_repair.tcl
export BLOCK_OUTPUT_BUFFERS     = scan_out
export BLOCK_OUTPUT_BUFFER_CELL = BUFx6f_ASAP7_75t_SL
