foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_CELL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier fxagg

# block views are read after the link, so that the slices stay hierarchical for their parasitics
foreach lib $::env(CHECK_VIEW_LIBS) {
  read_liberty $lib
}

# the hierarchical link names each copy's module apart (fxagg_slice_u_slice1 and so on)
foreach index {0 1 2 3 4 5 6 7} {
  set slice [get_cells u_slice$index]
  if {[llength $slice] != 1 || ![string match fxagg_slice* [get_property $slice ref_name]]} {
    error "handoff check: u_slice$index is not a linked fxagg_slice"
  }
}
foreach spef $::env(CHECK_TOP_SPEFS) {
  read_spef $spef
}
foreach spef $::env(CHECK_SLICE_SPEFS) {
  read_spef -path u_slice0 $spef
}
foreach sdc $::env(CHECK_TOP_SDCS) {
  read_sdc $sdc
}
puts "handoff check: read [llength $::env(CHECK_LEFS)] LEF, [llength $::env(CHECK_VIEW_LIBS)] views' Liberty,\
  both netlists linked, [llength $::env(CHECK_TOP_SPEFS)] + [llength $::env(CHECK_SLICE_SPEFS)] SPEF,\
  [llength $::env(CHECK_TOP_SDCS)] SDC"
