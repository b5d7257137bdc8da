# timing view of one corner, and the abstract, from the placed slice

read_db $::env(PLACED_DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# wire values are read in the units of the libraries, so they follow them
source $::env(PLATFORM_DIR)/setRC.tcl

set abstract_view 1
read_sdc flow/constraints/fxagg_slice_func.sdc
estimate_parasitics -placement

write_timing_model -library_name fxagg_slice_$::env(CORNER_NAME) $::env(LIB_OUT)

if {[info exists ::env(LEF_OUT)] && $::env(LEF_OUT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
