source $::env(PLACE_REPAIR_TCL)
write_def $::env(RESULTS_DIR)/3_place.def
source $::env(PLACE_REPORT_TCL)
