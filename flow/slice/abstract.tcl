# timing view of one corner, and the abstract, from the placed or the routed slice

read_db $::env(VIEW_DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# wire values are read in the units of the libraries, so they follow them
source $::env(PLATFORM_DIR)/setRC.tcl

# the routed slice is timed on its extracted parasitics through the built tree, so its
# port budgets count from the tree's mean arrival as at sign-off
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
if {$routed} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
}
set abstract_view 1
read_sdc flow/constraints/fxagg_slice_func.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
  source flow/slice/report_clock.tcl
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name fxagg_slice_$::env(CORNER_NAME) $::env(LIB_OUT)

if {[info exists ::env(LEF_OUT)] && $::env(LEF_OUT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
