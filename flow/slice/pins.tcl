set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# inner edge (south) takes the broadcast, the clock and the reset; upd_release goes out
# with the other returns on the outer edge (north)
set inner {}
set outer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name eq "clk"} {
    continue
  }
  if {$name eq "upd_release"} {
    lappend outer $name
  } elseif {$name eq "rst_n" || [string match upd_* $name]} {
    lappend inner $name
  } elseif {[regexp {^(fil_|cfg_|bist_|bk_|scan_)} $name] || $name in {mem_busy idle}} {
    lappend outer $name
  } else {
    error "port $name has no planned edge"
  }
}

# the clock pin sits at the middle of the inner edge, where the top's tree ends
set_io_pin_constraint -pin_names clk -region bottom:[expr {$middle - 2}]-[expr {$middle + 2}]
set_io_pin_constraint -pin_names $inner -region bottom:*
set_io_pin_constraint -pin_names $outer -region top:*
