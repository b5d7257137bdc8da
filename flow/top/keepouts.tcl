set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The slices own M1 to M6 over their area; top signals cross them only on M7. The band
# along each pin edge stays open, so that the router reaches the edge pins from the channel.
# These come after the grid, whose straps would stop at them.
set pin_band 1.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fxagg_slice"} {
    continue
  }
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] \
    left bottom right top
  foreach layer {M1 M2 M3 M4 M5 M6} {
    create_obstruction -region [list $left [expr {$bottom + $pin_band}] $right [expr {$top - $pin_band}]] \
      -layer $layer -except_pg
  }
}
