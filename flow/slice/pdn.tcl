add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]

# ladder columns, and the spines between them wider than 10 um
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set columns [lsort -unique -real -index 0 $columns]
set spines {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  if {[lindex $right 0] - [lindex $left 1] > 10} {
    lappend spines [list [lindex $left 1] [lindex $right 0]]
  }
}

# standard cell rails and the slice pins on M6
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 is dense over the ladder columns and sparse over the spines, to leave the lane buses
# their tracks; M6 runs across both at the sparse pitch, since a horizontal strap can't
# tell a column from a spine, and the M5 straps carry the macros' current to it
set column_pitch 2.7
set spine_pitch 10.8
foreach column $columns {
  lassign $column left right
  set count [expr {int(($right - $left - 1.0) / $column_pitch)}]
  set offset [expr {$left + ($right - $left - ($count - 1) * $column_pitch) / 2 - 0.2 - $core_left}]
  add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch $column_pitch \
    -offset $offset -number_of_straps $count
}
foreach spine $spines {
  lassign $spine left right
  set count [expr {int(($right - $left - 2.0) / $spine_pitch) + 1}]
  set offset [expr {$left + ($right - $left - ($count - 1) * $spine_pitch) / 2 - 0.2 - $core_left}]
  add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch $spine_pitch \
    -offset $offset -number_of_straps $count
}
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch $spine_pitch -offset 2.0
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# macro rails on M4 join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_128x64} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}
