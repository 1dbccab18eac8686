# Hold endpoint classes

# Name the class of a register from its unit and its register name, without bit indices
proc register_class {inst} {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub {_copy[0-9]+$} $name {} name
  set parts [split $name .]
  set unit [lindex $parts 0]
  set register [lindex $parts end]
  switch -glob -- $unit {
    u_syndrome_array { set unit "syndrome slice" }
    u_reconstruction_array { set unit "reconstruction slice" }
    u_stripe_buffer { set unit "stripe buffer" }
    u_elimination { set unit "elimination" }
    u_matrix_builder { set unit "matrix builder" }
    default { regsub {^u_} $unit {} unit }
  }
  return "$unit $register"
}

# Name the class of one endpoint pin of the data path
proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    regsub {\[[0-9]+\]$} $pin {} pin
    regsub {_in$} $pin {} pin
    set kind [expr {[string match *256x64* [$master getName]] ? "stripe-buffer SRAM" : "output-buffer SRAM"}]
    switch -- $pin {
      wd { return "$kind write data" }
      addr { return "$kind address" }
      default { return "$kind control ($pin)" }
    }
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate enable"
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    return ""
  }
  if {$pin eq "SI"} {
    return "scan path"
  }
  return "register: [register_class $inst]"
}

# Buffers and inverters pass a path through
proc passes {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Follow a net forward through combinational cells to the endpoints it reaches
proc endpoints {net} {
  set found {}
  set visited [dict create [$net getName] 1]
  set front [list $net]
  for {set depth 0} {$depth < 30 && [llength $front] && [llength $found] < 400} {incr depth} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found "output port"
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set class [endpoint_class $iterm]
        if {$class ne ""} {
          lappend found $class
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          set onward [$output getNet]
          if {[$output isOutputSignal] && $onward ne "NULL" && ![dict exists $visited [$onward getName]]} {
            dict set visited [$onward getName] 1
            lappend next $onward
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Follow a net back through buffers to the port or cell that starts the path
proc startpoint {net depth} {
  if {$depth > 40} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "input port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[passes $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            return [startpoint [$input getNet] [expr {$depth + 1}]]
          }
        }
      }
      return [$inst getName]
    }
  }
  return ""
}
