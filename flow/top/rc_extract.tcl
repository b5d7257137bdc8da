# Extraction of a routed layout, read from DEF, by OpenROAD's extractor with the platform's rules
# file and via resistances. The routed ECO that reads it then sees the top's long nets as the
# sign-off's extraction does; the router's own extraction reads them faster (run U: setup
# -34.3 ps and hold +2.3 ps there, -54.9 ps and -1.2 ps at sign-off).
foreach lef $::env(RC_LEFS) {
  read_lef $lef
}
read_def $::env(RC_DEF)

# The technology LEF gives the cut layers no resistance. The platform's wire values give each
# via's in kilohms (set_layer_rc -via NAME -resistance R); the extractor reads ohms from the layer.
set vias 0
set channel [open $::env(RC_SETRC)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "rc extraction: no layer $via in the technology"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    puts [format "rc extraction: %s %.1f ohm a cut" $via [expr {$kilohms * 1000.0}]]
    incr vias
  }
}
close $channel
if {$vias == 0} {
  error "rc extraction: no via resistance in $::env(RC_SETRC)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_SPEF)
# The database is flat, so a '/' in a name (under the kept normalizer) is part of the name: the
# header names '|' as the divider, which no name holds.
exec sed -i {1,20s/^\*DIVIDER \/$/*DIVIDER |/} $::env(RC_SPEF)
puts "rc extraction: wrote $::env(RC_SPEF)"
