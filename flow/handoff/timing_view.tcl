read_db $::env(HANDOFF_DB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# port budgets count from the built tree's mean arrival, as at sign-off, and the view is
# written without the ports' driving cell, which would be counted into every arc
set ::clock_tree_built 1
set ::abstract_view 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
source flow/handoff/report_clock.tcl

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB_OUT)

if {[info exists ::env(HANDOFF_LEF_OUT)] && $::env(HANDOFF_LEF_OUT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF_OUT)
}
