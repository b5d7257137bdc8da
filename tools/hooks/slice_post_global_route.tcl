source $::env(SLICE_ROUTE_FINISH_TCL)
