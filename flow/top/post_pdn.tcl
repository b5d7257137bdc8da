source [file join [file dirname [info script]] keepouts.tcl]
source [file join [file dirname [info script]] boundary.tcl]
source [file join [file dirname [info script]] regions.tcl]
