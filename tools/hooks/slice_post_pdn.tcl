source $::env(CREDIT_VIAS_TCL)
