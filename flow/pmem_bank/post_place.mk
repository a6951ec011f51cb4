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
# The tree is built of SLVT buffers behind ICGx4 gates, as the top's column
# trees are, so that the bank's registers and the top's registers move
# alike from SS to FF. With RVT buffers behind ICGx1 gates the bank's
# registers lay 261 ps behind its clock pin at SS (bank run 5).
export CLOCK_GATE_CELL        = ICGx4_ASAP7_75t_SL
CLOCK_TREE_CELLS              = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL \
                                BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
                                BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_MAX_SKEW           = 25
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets $(CTS_SKEW_OPTION) $(CTS_MAX_SKEW) \
                                -buf_list {$(CLOCK_TREE_CELLS)}
export PRE_CTS_TCL            = $(FLOW_COMMON)/cts.tcl
export POST_CTS_TCL           = $(FLOW_COMMON)/post_cts.tcl
# The clock pin drives one buffer beside it, and the tree is built behind
# it (cts.tcl), so that the view's lumped pin capacitance is what the
# top's driver sees.
export CLOCK_PIN_BUFFER       = BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1

# The margin covers the 4 to 6 ps of hold that flat timing loses inside a
# placed copy of the bank, with a few ps to spare.
export HOLD_SLACK_MARGIN = 10

# Routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The timing ECO after routing removes the hold buffers that the routed
# timing no longer needs and repairs what is left, setup to 10 ps as at the
# top.
export ECO_SETUP_MARGIN = 10

# A clock gate whose loads the timing ECO finds above 95% of the clock-path
# transition limit gets this buffer on its output.
export ECO_CLOCK_GATE_BUFFER = BUFx16f_ASAP7_75t_SL

# Finishing
# The platform has no layout for fakeram_256x64, so its cell stays empty in
# the GDS and sign-off takes it as a black box.
export GDS_ALLOW_EMPTY = fakeram_256x64
