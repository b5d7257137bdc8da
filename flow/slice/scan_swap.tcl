set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# the core clock net and the nets behind its clock gates
set clock_nets [list [[$block findBTerm clk] getNet]]
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
  foreach iterm [[lindex $clock_nets $index] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend clock_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
}

# each flop on those nets becomes its scan twin under the same name, place and Vt
set swapped 0
set left {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || $clock ni $clock_nets} {
    lappend left [$inst getName]
    continue
  }
  set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$placed} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus PLACED
  }
  incr swapped
}

puts "scan swap: $swapped flops on clk swapped, [llength $left] left as they are"
foreach name $left {
  puts "  not on clk: $name"
}
