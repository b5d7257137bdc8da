set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops with their places after the first global placement
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

# the west and east halves of the flops make one chain each; a chain runs in strips of
# about 8 um, down and up in turn, an even number of them, so it starts and ends on the outer edge
set flops [lsort -real -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
set strip_target 8.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set west [lindex $members 0 1]
  set east [lindex $members end 1]
  set strips [expr {2 * max(1, int(round(($east - $west) / (2 * $strip_target))))}]
  set strip_width [expr {max(($east - $west) / $strips, 1e-3)}]
  set keyed {}
  foreach flop $members {
    lassign $flop inst x y
    set strip [expr {min($strips - 1, int(($x - $west) / $strip_width))}]
    set height [expr {$strip % 2 == 0 ? -$y : $y}]
    lappend keyed [list $strip $height $inst]
  }
  set order [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

  # scan_in feeds the first flop, each flop feeds the next, the last drives scan_out
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # scan_out is tied low in the RTL: the tie cell goes, and the port moves to the last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  }
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  puts "scan chain $chain: [llength $order] flops in $strips strips, scan_in\[$chain\] to scan_out\[$chain\]"
}
