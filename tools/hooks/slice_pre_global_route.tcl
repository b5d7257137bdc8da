source $::env(SLICE_ROUTE_LAYERS_TCL)
