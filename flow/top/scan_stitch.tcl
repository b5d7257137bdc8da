set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chain 16 takes the core-clock flops of the north margin, chain 17 those of the south margin and
# chain 18 the rest (the west and east columns and the middle channel), so that no chain crosses
# a slice row; chain 19 takes the fabric-clock flops. Each runs in vertical strips of 20 um,
# down and up in turn.
set strip_width 20.0
source [file join [file dirname [info script]] clock_nets.tcl]
set domain_nets [dict create clk [clock_tree_nets $block clk] hclk [clock_tree_nets $block hclk]]

set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set strip [expr {int($x / $strip_width)}]
  set key [expr {$strip % 2 == 0 ? $y : -$y}]
  dict for {port nets} $domain_nets {
    if {$clock in $nets} {
      dict lappend flops $port [list $strip $key $inst]
    }
  }
}

# A chain must not end on the first stage of a synchronizer, whose output may be metastable
# when the chain is unloaded.
proc stitch {block chain members} {
  if {[llength $members] < 2} {
    error "scan stitch: chain $chain has [llength $members] flops"
  }
  if {[string match *sync.meta* [[lindex $members end] getName]]} {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # the RTL ties scan_out low: the tie cell goes, and the port moves to the last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    $scan_out disconnect
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
  puts "scan chain $chain: [llength $members] flops"
}

# the margins lie above the north row of slices and below the south row
set rows_low [[$block getDieArea] yMax]
set rows_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fxagg_slice"} {
    set rows_low [expr {min($rows_low, [[$inst getBBox] yMin])}]
    set rows_high [expr {max($rows_high, [[$inst getBBox] yMax])}]
  }
}
set areas [dict create 16 {} 17 {} 18 {}]
foreach entry [dict get $flops clk] {
  set y [expr {[[[lindex $entry 2] getBBox] yMin]}]
  if {$y >= $rows_high} {
    dict lappend areas 16 $entry
  } elseif {$y < $rows_low} {
    dict lappend areas 17 $entry
  } else {
    dict lappend areas 18 $entry
  }
}
dict for {chain entries} $areas {
  stitch $block $chain [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $entries]] {lindex $entry 2}]
}
set fabric_order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 [dict get $flops hclk]]] {lindex $entry 2}]
stitch $block 19 $fabric_order
