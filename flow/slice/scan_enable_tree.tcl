# buffers and inverters of the scan enable tree, from the port down
set tree {}
set nets [list [get_nets -of_objects [get_ports scan_en]]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
      lappend tree $cell
      lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
}
