# Registers that face a slice pin or a ladder, fill or book port: each register that drives such
# an input or samples such an output through a few gates, with the places of the pins it faces.
proc is_register {inst} {
  return [regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(INV|BUF)x} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The registers that sample a net through repeaters and at most three gates, each of whose
# outputs drives at most two loads, such as the register's own reset or a skid buffer's
# input select.
proc output_registers {net {fanout 2}} {
  set registers {}
  set front [list $net]
  for {set depth 0} {$depth < 4 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach current $front {
      set loads [net_loads $current]
      if {[llength $loads] > 4 || ($depth > 0 && [llength $loads] > $fanout)} {
        continue
      }
      foreach load $loads {
        set inst [$load getInst]
        if {[is_register $inst]} {
          if {[[$load getMTerm] getName] eq "D"} {
            lappend registers $inst
          }
          continue
        }
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
          continue
        }
        lappend ::boundary_gates $inst
        foreach candidate [$inst getITerms] {
          if {[[$candidate getMTerm] getIoType] eq "OUTPUT" && [$candidate getNet] ne "NULL"} {
            lappend next [$candidate getNet]
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $registers]
}

# the registers that drive a net, through at most two repeaters
proc input_register {net} {
  set driver [net_driver $net]
  for {set hop 0} {$hop < 2 && $driver ne "NULL" && [is_repeater $driver]} {incr hop} {
    lappend ::boundary_gates $driver
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver ne "NULL" && [is_register $driver]} {
    return [list $driver]
  }
  return {}
}

# Returns each register with the places of the pins it faces. The gates and repeaters met on the
# way from a pin to its register are kept in ::boundary_gates with the same places, so that they
# can be held beside the pins too.
proc boundary_registers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set points [dict create]
  set ::gate_points [dict create]
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "fxagg_slice"} {
      continue
    }
    foreach iterm [$slice getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set box [$iterm getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      set ::boundary_gates {}
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        set registers [input_register $net]
      } else {
        set registers [output_registers $net]
      }
      foreach register $registers {
        dict lappend points [$register getName] $point
      }
      foreach gate [lsort -unique $::boundary_gates] {
        dict lappend ::gate_points [$gate getName] $point
      }
    }
  }

  # the ladder, fill and book ports alike
  foreach port [$block getBTerms] {
    if {![regexp {^(lad|fil|bk[01])_} [$port getName]] || [$port getNet] eq "NULL"} {
      continue
    }
    set box [$port getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set ::boundary_gates {}
    if {[$port getIoType] eq "INPUT"} {
      set registers [output_registers [$port getNet]]
    } else {
      set registers [input_register [$port getNet]]
    }
    foreach register $registers {
      dict lappend points [$register getName] $point
    }
    foreach gate [lsort -unique $::boundary_gates] {
      dict lappend ::gate_points [$gate getName] $point
    }
  }
  return $points
}
