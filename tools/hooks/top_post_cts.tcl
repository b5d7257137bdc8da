# repair after the tree may spend area on setup at the price that the make include sets
set_opt_config -area_per_period $::env(TOP_AREA_PER_PERIOD)
source $::env(CTS_REPAIR_TCL)
