# Options of the place-and-route tool's own for the stages after placement
# Without a bound the tree builder spends skew on timing. The bound itself,
# in ps, is a setting of each level (CTS_MAX_SKEW).
POST_PLACE_TOOLS = CTS_SKEW_OPTION=-max_skew

# Router settings of the top's global routing (global_route.tcl). Its
# repair otherwise buffers every net over the banks against switching
# neighbours: 10,204 buffers and 2,449 tracks of overflow in the first run.
POST_PLACE_TOOLS_pmem = GLOBAL_ROUTE_TOOL_TCL=$(abspath $(TOOLS_DIR))/global_route.tcl
