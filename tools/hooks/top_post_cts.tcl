source $::env(CTS_REPAIR_TCL)
