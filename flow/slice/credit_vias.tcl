# The credit memory's layout draws none of its 96 nm M4 rails, so the M4 of the grid's vias is
# all that stands there in the GDS, and the generated vias draw it 96 nm tall, an even multiple
# of the 24 nm minimum that M4.W.3 forbids. Every M4 to M5 via over a credit memory is swapped
# for one of 72 nm, with a single V4 cut of the strap's width. It must stay inside the rail:
# a via of 120 nm drew a short to the memory's M4 obstruction and a non-rectangular rail, at
# every via, in the router's check.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set half_width [expr {round(0.108 * $dbu)}]
set half_height [expr {round(0.036 * $dbu)}]
set half_cut [expr {round(0.012 * $dbu)}]
set credit_via [odb::dbVia_create $block via4_5_216_72_1_1]
foreach layer {M4 M5} {
  odb::dbBox_create $credit_via [$tech findLayer $layer] -$half_width -$half_height $half_width $half_height
}
odb::dbBox_create $credit_via [$tech findLayer V4] -$half_width -$half_cut $half_width $half_cut

set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend outlines [$inst getBBox]
  }
}

set swapped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || $via eq $credit_via || [[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      lassign [$sbox getViaXY] x y
      foreach outline $outlines {
        if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
          set shape [$sbox getWireShapeType]
          odb::dbSBox_destroy $sbox
          odb::dbSBox_create $swire $credit_via $x $y $shape
          incr swapped
          break
        }
      }
    }
  }
}
puts "credit memories: $swapped M4 to M5 vias swapped for [$credit_via getName]"
