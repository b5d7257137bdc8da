# Slew and load of the scan enable's and test mode's nets on the routed top, with the case
# analysis that hides them lifted. Their buffers were sized at the tree's stage on placement
# estimates, and the routed runs took them past the slew limit (rebuffer956/A at 414 ps against
# 320, 498 ps with the case lifted). A repair of all limits here also rebuilt functional nets and
# cost 294 ps of setup, so only the drivers of these nets are sized up, a step at a time (two where
# far over), until every load keeps a fifth of the 320 ps limit, and then kept by dont_touch; the
# caller places and routes the changes.
# ::case_limit_edits counts the cells sized.

set ::case_limit_edits 0
set case_limit_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}

# the buffers of the two nets' trees, from their port buffers on
proc case_limit_tree {} {
  set block [ord::get_db_block]
  set tree {}
  set nets {}
  foreach name {scan_en test_mode} {
    lappend nets [[$block findBTerm $name] getNet]
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUFx} [[$inst getMaster] getName]] && [lsearch -exact $tree [$inst getName]] < 0} {
        lappend tree [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $tree
}

# the tree's buffers whose loads see more than the tightened slew
proc case_limit_drivers {tree limit} {
  set block [ord::get_db_block]
  set drivers {}
  foreach name $tree {
    set net [[[$block findInst $name] findITerm Y] getNet]
    set worst 0.0
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      error "case limits: no net [$net getName] in the timer"
    }
    foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $limit} {
      lappend drivers [list $name $worst]
    }
  }
  return $drivers
}

unset_case_analysis [get_ports {scan_en test_mode}]
set tree [case_limit_tree]
set limit 256.0
for {set round 1} {$round <= 8} {incr round} {
  set drivers [case_limit_drivers $tree $limit]
  if {[llength $drivers] == 0} {
    break
  }
  set sized 0
  foreach entry $drivers {
    lassign $entry name worst
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_([A-Z]+)$} $master -> size flavor]} {
      continue
    }
    set step [lsearch -exact $case_limit_ladder $size]
    if {$step < 0} {
      continue
    }
    # two steps at a time while far over
    set steps [expr {$worst > 1.3 * $limit ? 2 : 1}]
    set step [expr {min($step + $steps, [llength $case_limit_ladder] - 1)}]
    if {[lindex $case_limit_ladder $step] eq $size} {
      continue
    }
    set next [[ord::get_db] findMaster [lindex $case_limit_ladder $step]_ASAP7_75t_$flavor]
    if {$next eq "NULL"} {
      continue
    }
    $inst swapMaster $next
    incr sized
  }
  puts [format "case limits round %d: %d drivers over the tightened limits, %d sized up" $round [llength $drivers] $sized]
  incr ::case_limit_edits $sized
  if {$sized == 0} {
    break
  }
}
puts "case limits: [llength $tree] buffers in the trees, $::case_limit_edits sizings"
# the repair on the routed top runs under the case analysis, where these nets are constant, and
# would size them down again or buffer them anew
set_dont_touch [get_cells $tree]
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $tree] -filter "direction == output"]]
# back to the functional case
set_case_analysis 0 [get_ports {scan_en test_mode}]
