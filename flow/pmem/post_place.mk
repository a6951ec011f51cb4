# ORFS settings of the top level from the clock tree on
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Bank views
# The bank's LEF is the same placed and routed, so the placed top stands.
# Timing from here on reads the routed bank.
export BANK_VIEWS := $(abspath $(TOP_FLOW)/../../build/pmem_bank/final/views)

# Corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/pmem_bank_SS.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/pmem_bank_FF.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Clock
# The tree builder balances the band registers against the banks' clock
# pins by the insertion delay in the banks' views (max_clock_tree_path,
# about 270 ps at SS), so it is left to place the taps itself. The top
# holds no SRAM of its own.
export CTS_MAX_SKEW           = 25
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets $(CTS_SKEW_OPTION) $(CTS_MAX_SKEW)
export PRE_CTS_TCL            = $(FLOW_COMMON)/cts_blocks.tcl
export POST_CTS_TCL           = $(FLOW_COMMON)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Flat timing loses 4 to 6 ps of hold inside a bank that its view does not
# show, so the top keeps 10 ps.
export HOLD_SLACK_MARGIN = 10

# Routing
# The south half of the band between columns 1 and 2, where the crossbar
# wires turn onto the south banks' pins, is one horizontal track short on
# about 60 gcell edges when the global router keeps a quarter of each layer
# back. It now keeps a tenth of the horizontal layers back everywhere, and
# the detailed router still closes. A smaller reserve in that box alone
# moved the shortage to the edges of the box.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/route_reserve.tcl
export ROUTE_RESERVE_LAYERS = M2 M4 M6
export ROUTE_RESERVE        = 0.1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The timing ECO after routing repairs setup to a margin of 10 ps, since
# sign-off's slack has come out up to 5 ps from the flow's on the same
# extraction.
export ECO_SETUP_MARGIN = 10

# Finishing
# The banks come in from their own GDS. Their SRAMs have no layout and
# stay empty cells, as in the bank.
export ADDITIONAL_GDS      = $(abspath $(TOP_FLOW)/../../build/pmem_bank/final/final.gds)
export GDS_ALLOW_EMPTY     = fakeram_256x64
export PRE_FINAL_REPORT_TCL = $(FLOW_COMMON)/upper_rc.tcl
