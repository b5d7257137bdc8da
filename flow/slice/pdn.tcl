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

# M5 straps run at 2.7 um over the columns and 3.6 um over the spines. With 10.8 um over the
# spines the spine cells dropped up to 1.2%, most of it along the rails between straps and
# along the straps between M6 straps. With 2.7 um there too, global routing ended with 63
# gcell edges over the reserve and the routed slice missed setup by 66 ps. The M6 straps
# are the slice's supply pins, at 5.4 um for the top's grid: its drop solver feeds a slice
# at the middle of each pin, so more pins carry less current each.
set strap_pitch 2.7
foreach column $columns {
  lassign $column left right
  set count [expr {int(($right - $left - 1.0) / $strap_pitch)}]
  set offset [expr {$left + ($right - $left - ($count - 1) * $strap_pitch) / 2 - 0.2 - $core_left}]
  add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset $offset -number_of_straps $count
}

# spine straps keep 2 um from the columns, clear of the ladder pins
set spine_pitch 3.6
foreach spine $spines {
  lassign $spine left right
  set count [expr {int(($right - $left - 4.0) / $spine_pitch) + 1}]
  set offset [expr {$left + ($right - $left - ($count - 1) * $spine_pitch) / 2 - 0.2 - $core_left}]
  add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch $spine_pitch \
    -offset $offset -number_of_straps $count
}
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# ladder macro rails on M4 join the column straps that cross them
define_pdn_grid -name ladder -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid ladder -layers {M4 M5}

# A credit macro stands in a spine, where one strap fed it at 10.8 um (10.5 mV of drop). It
# has straps of its own, and the spine straps stop short of it. Sign-off's drop analysis feeds
# each macro at the middle of its M4 rails; with straps at 2.7 um from 1.2 um in, the nearest
# stood 1.1 and 1.6 um from there, and the macro dropped 3.8 mV (0.55%) against 2.8 mV at the
# worst cell. The straps are now 0.216 um wide, twice the vias to M6 and half the strap
# resistance, at the same pitch, and a VSS strap is centred over the macro's middle with its
# VDD strap 0.288 um east. The first strap then stands 0.128 um clear of the signal pins on
# the macro's west edge, where it stood 0.020 um off them and its vias broke M4.S.2.
define_pdn_grid -name credit -voltage_domains CORE -macro -cells fakeram7_128x64 \
  -halo {0.5 0.5 0.5 0.5}
set credit_width 0.216
set credit_spacing 0.072
set credit_master [[ord::get_db] findMaster fakeram7_128x64]
set credit_middle [expr {[$credit_master getWidth] / 2.0 / $dbu}]
set credit_offset [expr {$credit_middle - 3 * $strap_pitch}]
add_pdn_stripe -grid credit -layer M5 -width $credit_width -spacing $credit_spacing \
  -pitch $strap_pitch -offset $credit_offset -number_of_straps 6
add_pdn_connect -grid credit -layers {M4 M5}
add_pdn_connect -grid credit -layers {M5 M6}
