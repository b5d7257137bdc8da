source $::env(SCAN_STITCH_TCL)
