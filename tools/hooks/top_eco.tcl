# ECO on the routed top, run after the stock fill step has copied 5_route.odb: repair setup,
# hold and the limits on extracted parasitics, route the changes and extract again, keeping
# only rounds that pay
set ::env(TOP_ROUTED_SPEF) 5_route.spef
source $::env(TOP_ROUTED_REPORT_TCL)

# the filler cells of the routed top, put back at the end: the edits' placement takes them out
set fillers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [[$inst getMaster] getName]
  }
}
set fillers [lsort -unique $fillers]

# the clock balanced again on the extracted layout (clock_rebalance.tcl); the router places,
# routes and extracts its edits, and the routed top is timed again
follow_edits
source $::env(TOP_CLOCK_REBALANCE_TCL)
# the scan enable's and test mode's drivers sized for their slews (case_limits.tcl), in the
# same edits
source $::env(TOP_CASE_LIMITS_TCL)

# long nets over the slices
# A slice blocks M1 to M6, so a net that crosses one keeps over 200 um of M7 that no repeater
# can split. The sign-off's extraction puts such a wire's coupling at its far end and reads the
# slew at its loads up to 1.88 times this extraction does (run L: _48905_/A at 383 ps against
# 204 ps), which no slew limit of the repair mended. Nets that span TOP_ECO_WIRE_SPAN um or
# more, and whose loads see more than TOP_ECO_WIRE_SLEW here, take the clock trunk's double
# spacing, which cuts the coupling, and a load pin is joined again so that the edits route them
# anew.
set_max_transition $::env(TOP_ECO_WIRE_SLEW) [current_design]
with_output_to_variable slews {report_check_types -max_slew -violators}
set block [ord::get_db_block]
set spaced_rule [$block findNonDefaultRule clock_trunk]
if {$spaced_rule eq "NULL"} {
  error "long nets: no rule clock_trunk in the routed top"
}
set spaced_nets {}
foreach line [split $slews "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq ""} {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set load [lindex [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }] 0]
  if {$load eq ""} {
    continue
  }
  set box [$net getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
  if {$span < $::env(TOP_ECO_WIRE_SPAN)} {
    continue
  }
  $net setNonDefaultRule $spaced_rule
  $load disconnect
  $load connect $net
  lappend spaced_nets [$net getName]
}
puts "long nets: [llength $spaced_nets] over $::env(TOP_ECO_WIRE_SLEW) ps take the trunk's spacing: [lrange $spaced_nets 0 9]"

set followed [follow_edits -detailed -route_args "-droute_end_iter 64 -verbose 1" \
  -extract_args "-ext_model_file $::env(RCX_RULES)"]
puts "clock rebalance and case-lifted limits: routed, $followed"
global_route -end_incremental
set ::env(TOP_ROUTED_SPEF) 5_rebalance.spef
source $::env(TOP_ROUTED_REPORT_TCL)
rebalance_spread

# margins and the slew limit of the repair from the route settings
set setup_margin $::env(TOP_ECO_SETUP_MARGIN)
set hold_margin $::env(TOP_ECO_HOLD_MARGIN)
set_max_transition $::env(TOP_ECO_MAX_SLEW) [current_design]
set hold_met [expr {[worst_slack -min] >= $hold_margin}]
set misses [expr {[worst_slack -max] < $setup_margin || !$hold_met}]
set limits $::env(REPORTS_DIR)/5_eco_limits.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
if {[string trim [read [set channel [open $limits]]][close $channel]] ne ""} {
  set misses 1
}
if {$misses} {
  remove_fillers
  set_opt_config -area_per_period $::env(TOP_AREA_PER_PERIOD)
  # where hold is met at its margin already, hold repair is left out: in one routed top it
  # added 2,021 buffers at a worst hold slack of 5.6 ps, in a round that was undone
  set hold_args [expr {$hold_met ? "-skip_hold" : ""}]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_args \
    -extract_args "-ext_model_file $::env(RCX_RULES)" \
    -route_args "-droute_end_iter 64 -verbose 1"
  set ::env(TOP_ROUTED_SPEF) 6_1_fill.spef
  source $::env(TOP_ROUTED_REPORT_TCL)
} else {
  puts "eco: nothing to repair"
}
filler_placement $fillers
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
