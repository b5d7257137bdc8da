read_db $::env(EQ_DB)

# taps, fillers and other cells without logic stay out of the netlist
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell isFiller] || [$cell isEndCap] || [$cell getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      lappend physical [$cell getName]
    }
  }
}
puts "write_netlist: left out [llength $physical] masters without logic"
write_verilog -remove_cells $physical $::env(EQ_NETLIST)
