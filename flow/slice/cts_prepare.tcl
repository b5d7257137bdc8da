# The tree builder would put the SRAMs on a macro tree of their own, balanced apart from the
# registers. Their clock pins are taken off the clock before the tree and joined to the
# register tree after it (cts_repair.tcl), so that each SRAM is clocked with the spine
# registers beside it.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "macro [$inst getName] has no clock net"
  }
  lappend ::macro_clock_pins [list $pin [$net getName]]
  $pin disconnect
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins held off the tree"

# the tree runs on M4 to M6, far below the platform's estimate for clock wires
set_wire_rc -clock -layer M5
