source $::env(CTS_PREPARE_TCL)
