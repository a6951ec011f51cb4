# ORFS settings of the bank from the clock tree on
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners
# Repair works on the slow and the fast corner in one session. The SRAM has
# a typical view only, which stands in at both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock
# The tree is bounded in skew, since the port registers must lie within 5%
# of the period (50 ps) of the mean arrival at every corner. The clock
# gates' branches are left to the tree builder, which balances them with
# the rest. Named to it as nets of their own, they came out unbalanced, and
# the registers lay 169 ps apart. Repair follows in POST_CTS_TCL, once the
# SRAMs are on the tree and the port budgets count from it.
export CTS_MAX_SKEW           = 25
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets $(CTS_SKEW_OPTION) $(CTS_MAX_SKEW)
export PRE_CTS_TCL            = $(FLOW_COMMON)/cts.tcl
export POST_CTS_TCL           = $(FLOW_COMMON)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PORT_BUFFER_CELL       = BUFx2_ASAP7_75t_R

# The margin covers the 4 to 6 ps of hold that flat timing loses inside a
# placed copy of the bank, with a few ps to spare.
export HOLD_SLACK_MARGIN = 10

# Routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing
# The platform has no layout for fakeram_256x64, so its cell stays empty in
# the GDS and sign-off takes it as a black box.
export GDS_ALLOW_EMPTY = fakeram_256x64
