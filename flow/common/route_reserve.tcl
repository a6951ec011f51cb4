# Ahead of global routing
# Track reserve of the named layers
foreach layer $::env(ROUTE_RESERVE_LAYERS) {
  set_global_routing_layer_adjustment $layer $::env(ROUTE_RESERVE)
}

# Settings of the router's own for this stage
source_env_var_if_exists GLOBAL_ROUTE_TOOL_TCL
