source $::env(TOP_ROUTE_LAYERS_TCL)
