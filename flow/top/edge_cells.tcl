# Nets that cross a slice run over it with no room for a repeater, so their slew at the far end
# follows the length of the wire between the two cells on either side. Where a load's slew at
# the slow corner exceeds TOP_EDGE_SLEW on such a net, the load, and the driver when it is a
# buffer, are moved to the rows nearest the slice's edge, keeping their x. The legalizer then
# takes them to the nearest free site, and the router wires their nets again.

namespace eval edge_cells {
  variable block [ord::get_db_block]
}

# the slice that lies between two points on one vertical line, or nothing
proc edge_cells::slice_between {x y0 y1} {
  variable slices
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  foreach {inst xmin ymin xmax ymax} $slices {
    if {$x >= $xmin && $x <= $xmax && $low <= $ymin && $high >= $ymax} {
      return $inst
    }
  }
  return ""
}

proc edge_cells::move_to_edge {inst slice} {
  variable block
  set box [$slice getBBox]
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  set gap [expr {int($::env(TOP_EDGE_GAP) * [$block getDefUnits])}]
  if {$y < [$box yMin]} {
    set target [expr {[$box yMin] - $gap - $height}]
    if {$target <= $y} { return 0 }
  } else {
    set target [expr {[$box yMax] + $gap}]
    if {$target >= $y} { return 0 }
  }
  $inst setLocation $x $target
  $inst setPlacementStatus PLACED
  puts [format "edge cells: %s from y %.2f to %.2f um" [$inst getName] [expr {$y / 1000.0}] [expr {$target / 1000.0}]]
  return 1
}

proc edge_cells::run {} {
  variable block
  variable slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend slices $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set limit $::env(TOP_EDGE_SLEW)
  # the crossing loads over the limit, worst first
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    set source [$driver getInst]
    if {[[$source getMaster] getType] eq "BLOCK"} continue
    lassign [$source getLocation] dx dy
    foreach load $loads {
      set sink [$load getInst]
      if {[[$sink getMaster] getType] eq "BLOCK"} continue
      lassign [$sink getLocation] lx ly
      set slice [slice_between $lx $dy $ly]
      if {$slice eq ""} continue
      set slew [get_property [get_pins [$sink getName]/[[$load getMTerm] getName]] slew_max]
      if {$slew eq "" || $slew < $limit} continue
      lappend found [list $slew $source $sink $slice]
    }
  }
  # each cell moves once, for the worst net that it is on; the driver only when it is a buffer,
  # so that no other logic comes apart from it
  set moved 0
  set done [dict create]
  foreach item [lsort -real -decreasing -index 0 $found] {
    lassign $item slew source sink slice
    puts [format "edge cells: %s to %s over %s, slew %.1f" [$source getName] [$sink getName] [$slice getName] $slew]
    foreach inst [list $sink $source] {
      if {[dict exists $done [$inst getName]]} continue
      dict set done [$inst getName] 1
      if {$inst eq $source && ![regexp {^BUF} [[$inst getMaster] getName]]} continue
      incr moved [move_to_edge $inst $slice]
    }
  }
  puts "edge cells: $moved cells moved for [llength $found] loads over a slice"
}

edge_cells::run
