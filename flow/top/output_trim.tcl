# Outputs timed against the mean of all registers (lad_ready and fil_ready on the west edge)
# have a narrow window between setup at the slow corner and hold at the fast one, so their paths
# carry hold buffers; a weak cell among them that drives a long wire costs the slow corner twice
# what it gives the fast one. On the worst setup path to each output in TOP_TRIM_PORTS, a cell
# whose output slew is over TOP_TRIM_SLEW ps is sized up one drive strength, in the threshold
# voltage TOP_TRIM_FLAVOR. In flat timing of the run W layout, the weak inverters on the paths
# to fil_ready and lad_ready (INVx1, LVT) as INVx2 in RVT left hold at the fast corner at +2.0
# and +6.2 ps and setup at the slow corner at -66.1 and -37.2 ps; INVx2 in LVT left fil_ready's
# hold at -0.3 ps.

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
}

output_trim::run
