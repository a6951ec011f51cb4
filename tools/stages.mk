# Options of the place-and-route tool's own for the stages after placement
# Without a bound the tree builder spends skew on timing. The bound itself,
# in ps, is a setting of each level (CTS_MAX_SKEW). The timing ECO's hold
# repair pads only the ends that miss. By default the repair also pads ends
# that meet hold narrowly: after routing, 20 ends that missed took 1,053
# hold buffers at the top.
POST_PLACE_TOOLS = CTS_SKEW_OPTION=-max_skew HOLD_REPAIR_TOOL_ARGS=-hold_missed_only

# Router settings of the top's global routing (global_route.tcl). Its
# repair otherwise buffers every net over the banks against switching
# neighbours: 10,204 buffers and 2,449 tracks of overflow in the first run.
POST_PLACE_TOOLS_pmem = GLOBAL_ROUTE_TOOL_TCL=$(abspath $(TOOLS_DIR))/global_route.tcl
