# ORFS settings of the top level from the clock tree on
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Bank views
# The bank's LEF is the same placed and routed, so the placed top stands.
# Timing from here on reads the routed bank.
export BANK_VIEWS := $(abspath $(TOP_FLOW)/../../build/pmem_bank/final/views)

# Corners
# The banks are timed by their budget views (flow/common/budget_view.py),
# whose port arcs are those of the partition budgets, so that repair closes
# each placement against its budgets and not only against the routed bank.
export BANK_BUDGET_VIEWS := $(abspath $(TOP_FLOW)/../../build/pmem_bank/final/budget)
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_BUDGET_VIEWS)/pmem_bank_SS.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_BUDGET_VIEWS)/pmem_bank_FF.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Clock
# An H-tree of our own (clock_trunk.tcl) carries clk from its pin to one tap
# per column, and each tap feeds the column's two bank pins and the tree of
# the column's own registers. The tree builder builds only the gated trees
# and the column trees. A delay line per column (clock_balance.tcl) then
# brings the top's registers onto the banks' mean arrival, which lies
# BANK_CLOCK_LATE ps (late, at SS) and BANK_CLOCK_EARLY ps (early, at FF)
# behind the bank's clock pin as the top's own sessions time it, through
# the bank's view. The figures are the clock balance check's partition
# register means less that pin arrival, over the four columns of a top
# run on the routed bank whose clock pin drives a buffer beside it (147.7
# to 147.9 and 82.7 to 82.9 ps). Figures that counted from the pin's first
# loads inside the bank, where the flat check reads it (123.0 and 73.7 ps
# before the pin buffer), put the banks 3.8 ps early at SS and 4.9 ps late
# at FF in the flow's sessions. Both levels build their trees of SLVT
# buffers behind ICGx4 gates, so that the two sides move alike from SS to
# FF.
export CLOCK_TRUNK_CELL       = BUFx12f_ASAP7_75t_SL
export CLOCK_ROOT_CELL        = BUFx12f_ASAP7_75t_SL
export CLOCK_GATE_CELL        = ICGx4_ASAP7_75t_SL
export CLOCK_DELAY_CELL       = BUFx4_ASAP7_75t_SL
export CLOCK_BANK_DELAY_CELL  = BUFx12f_ASAP7_75t_SL
export CLOCK_TRIM_CELLS       = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL \
                                BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
export CLOCK_BANK_TRIM_CELLS  = BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL \
                                BUFx24_ASAP7_75t_SL
export CLOCK_BALANCE_FINE     = 4.0
export BANK_CLOCK_LATE        = 147.8
export BANK_CLOCK_EARLY       = 82.8
export CTS_MAX_SKEW           = 25
CLOCK_TREE_CELLS              = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL \
                                BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
                                BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets $(CTS_SKEW_OPTION) $(CTS_MAX_SKEW) \
                                -buf_list {$(CLOCK_TREE_CELLS)}
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_trunk.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The margin covers the nets that the timing ECO routes again, which its
# repair times by estimate, and the port budgets' reference register: the
# flow's sessions load both corners and take the register nearest the mean
# at both, while sign-off takes, at each corner alone, the register nearest
# that corner's mean, 1 to 2 ps away in top run 12.
export HOLD_SLACK_MARGIN = 5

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

# Output hold budgets of the banks, read as the minimum libraries of the
# timing ECO (flow/stages.mk, Hold views of the routed bank)
export ECO_HOLD_VIEWS = slow $(BANK_BUDGET_VIEWS)/pmem_bank_SS_hold.lib fast $(BANK_BUDGET_VIEWS)/pmem_bank_FF_hold.lib

# A clock gate whose loads the timing ECO finds above 95% of the clock-path
# transition limit gets this buffer on its output.
export ECO_CLOCK_GATE_BUFFER = BUFx16f_ASAP7_75t_SL

# The delay lines are set on estimated wires, and routing moved the banks
# 1 to 7 ps later against the top's registers (late at SS, early at FF) in
# every column of top run 18. The timing ECO trims each column on sign-off's extraction by the
# threshold flavour of its root and bank delay stages (column_trim.tcl).
# The trim sees the late mean at SS and the early one at FF; the check's
# early mean at SS lay 2.0 to 3.4 ps below the late one, and its late mean
# at FF 1.1 to 2.5 ps above the early one, in the top runs on the routed
# bank with its clock pin buffer and before it.
export ECO_CLOCK_TRIM_TCL = $(TOP_FLOW)/column_trim.tcl
export ECO_CLOCK_TRIM_SS_SPREAD = 3.0
export ECO_CLOCK_TRIM_FF_SPREAD = 2.5

# Finishing
# The banks come in from their own GDS. Their SRAMs have no layout and
# stay empty cells, as in the bank.
export ADDITIONAL_GDS      = $(abspath $(TOP_FLOW)/../../build/pmem_bank/final/final.gds)
export GDS_ALLOW_EMPTY     = fakeram_256x64
export PRE_FINAL_REPORT_TCL = $(FLOW_COMMON)/upper_rc.tcl
