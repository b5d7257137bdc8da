foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
source [file dirname [info script]]/wire_rc.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# The activity file is a sign-off run's count of the workload's steady window, a pin at a time
# in transitions per second. Only its table is read, into the namespace ::so, because the loop
# at its end calls a command that the router lacks.
namespace eval ::so {}
set stream [open $::env(POWER_ACTIVITY)]
while {[gets $stream line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $stream
if {[array size ::so::activity] == 0} {
  error "power: no activity in $::env(POWER_ACTIVITY)"
}

# set_power_activity counts transitions per library time unit, so each density is divided by
# what a density of 1 reads back as
set probe [lindex [all_inputs] 0]
set_power_activity -input_ports $probe -density 1 -duty 0.5
set per_unit [lindex [get_property $probe activity] 0]
foreach port [all_inputs] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density / $per_unit}] -duty $duty
  }
}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density / $per_unit}] -duty $duty
  }
}

# the top's own cells; each slice draws the power of its own sign-off run
set corner [sta::cmd_scene]
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
set cells 0
set pins 0
set unannotated 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set sta_inst [sta::find_instance [$inst getName]]
  set watts [sta::instance_power $sta_inst $corner]
  puts $table [join [list [string map {\\ {}} [$inst getName]] [$master getName] {*}$watts] \t]
  foreach key {internal switching leakage total} value $watts {
    dict set sums $key [expr {[dict get $sums $key] + $value}]
  }
  incr cells
  foreach pin [get_pins -quiet -of_objects $sta_inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unannotated
    }
  }
}
close $table

report_power
puts [format "power: top %d cells %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" $cells \
  [expr {1e3 * [dict get $sums total]}] [expr {1e3 * [dict get $sums internal]}] \
  [expr {1e3 * [dict get $sums switching]}] [expr {1e3 * [dict get $sums leakage]}]]
puts [format "power: %d of %d connected pins of the top's cells without a counted activity" $unannotated $pins]
