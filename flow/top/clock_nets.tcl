# a clock port's net and the nets behind its clock gates
proc clock_tree_nets {block port} {
  set nets [list [[$block findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}
