# Setup repair before the tree swapped some port buffers for inverter pairs, which left 62
# outputs and 39 inputs without a buffer of their own. Each switching port gets a buffer
# beside its pin again, kept by dont_touch so that later repairs leave it in place. A port
# whose buffer the placer took far from the pin gets one as well: idle and upd_release were
# driven by buffers 190 um from their pins, and the slice's timing view then gave them 347 ps
# of slew at the smallest load, over the top's limit of 320 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

set near [expr {100 * $dbu}]

# distance from a port's pin to a cell on its net
proc pin_distance {bterm iterm} {
  set box [$bterm getBBox]
  lassign [[$iterm getInst] getLocation] x y
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [net_driver $net]
    if {$driver eq "" || [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[regexp {^BUF} [[[$driver getInst] getMaster] getName]] && [pin_distance $bterm $driver] <= $near} {
      continue
    }
  } elseif {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]
        && [pin_distance $bterm [lindex $loads 0]] <= $near} {
      continue
    }
  } else {
    continue
  }

  # the port keeps its net, whose name is the port's, and the cells on it move to a new one,
  # so that no inner net takes a port's name in the netlists written from the layout
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[llength $added]"]
  set inner_net [odb::dbNet_create $block "port_net_[llength $added]"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] < $middle_y ? [$box yMax] + 2 * $dbu : [$box yMin] - 2 * $dbu}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added [$buffer getName]
}
global_connect
if {[llength $added]} {
  set_dont_touch [get_cells $added]
}
puts "port buffers: [llength $added] added"
