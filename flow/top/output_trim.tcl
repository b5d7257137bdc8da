# Not part of the build: the sign-off ECO's hook sources this only where TOP_OUTPUT_TRIM_TCL is
# given, and flow/top/skew.mk leaves it out. It ran in two trial builds of run W
# (runs/top_skew_eco.rst), from commits 282d750 and daa7be1 with the settings
# TOP_TRIM_PORTS="lad_ready fil_ready" TOP_TRIM_SLEW=100 TOP_TRIM_FLAVOR=R.
#
# Outputs timed against the mean of all registers (lad_ready and fil_ready on the west edge)
# have a narrow window between setup at the slow corner and hold at the fast one, so their paths
# carry hold buffers; a weak cell among them that drives a long wire costs the slow corner about
# twice what it gives the fast one. On the worst setup path to each output in TOP_TRIM_PORTS, a
# cell whose output slew is over TOP_TRIM_SLEW ps is sized up one drive strength, in the
# threshold voltage TOP_TRIM_FLAVOR, and this session's hold repair leaves those outputs.
#
# What the trials showed: sized in the first round, the round's hold repair, which times an
# output's hold from the reference register's late arrival, padded the paths again (flat setup
# -113.9 ps); with that repair kept off the outputs, the setup repair sped their paths up and flat
# hold at FF fell to -19.2 ps. A trim that holds needs the ECO to repair these outputs' hold
# against flat timing's reference, which it does not.

namespace eval output_trim {}

# the next stronger master of the same function in the given threshold voltage, or nothing
proc output_trim::stronger {master flavor} {
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_[A-Z]+$} $master -> base drive suffix]} {
    return ""
  }
  set flavor ASAP7_75t_$flavor
  set best ""
  set best_drive 1e9
  foreach cell [get_lib_cells -quiet */${base}x*_$flavor] {
    set name [get_name $cell]
    if {![regexp "^[string map {[ \\[ ] \\]} $base]x(\\d+)${suffix}_$flavor\$" $name -> other]} continue
    if {$other > $drive && $other < $best_drive} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

proc output_trim::run {} {
  set limit $::env(TOP_TRIM_SLEW)
  set sized 0
  foreach port [get_ports $::env(TOP_TRIM_PORTS)] {
    set path [find_timing_paths -to $port -path_delay max -group_path_count 1]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $limit} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set target [stronger $master $::env(TOP_TRIM_FLAVOR)]
      if {$target eq ""} continue
      replace_cell $cell $target
      incr sized
      puts [format "output trim: %s %s to %s on the path to %s (slew %.1f ps)" [get_full_name $cell] \
        $master $target [get_full_name $port] $slew]
    }
  }
  puts "output trim: $sized cells sized up"
  # This session times an output's hold from the reference register's late arrival, where the
  # sign-off takes its early one: run V's sign-off read hold at FF at +86.5 ps for fil_ready
  # and +93.7 ps for lad_ready. The binding hold of these outputs is flat timing's, against the
  # mean of all registers, which the first ECO repairs (TOP_OUTPUT_HOLD_WEST) and make top-flat
  # checks; the hold repair of this ECO leaves them, in this session only, so that it does not
  # pad again what the sizing took out.
  set_false_path -hold -to [get_ports $::env(TOP_TRIM_PORTS)]
}

output_trim::run
