# Hold repair cells by endpoint class

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc say {text} {
  puts "hold_buffers: $text"
  flush stdout
}

proc stop {text} {
  say $text
  say FAIL
  exit 1
}

# Read the layout
set database [env_or HOLD_BUFFERS_DB ""]
if {$database eq "" || ![file isfile $database]} {
  stop "cannot run: database '$database' does not exist"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "cannot run: $database holds no design"
}
set prefix [env_or HOLD_BUFFERS_PREFIX hold]
set limit [env_or HOLD_BUFFERS_LIMIT ""]
if {$limit ne "" && ![string is integer -strict $limit]} {
  stop "cannot run: the limit '$limit' is no whole number"
}
say "reading $database, hold repair cells named $prefix<number>, buffers and delay cells apart"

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

# Classify every hold repair cell by the endpoints it delays
set counts {}
set delay_counts {}
set total 0
set delay_total 0
set unknown 0
set out_file [env_or HOLD_BUFFERS_OUT ""]
if {$out_file ne ""} {
  file mkdir [file dirname $out_file]
  set listing [open $out_file w]
}
set resized {}
foreach inst [$block getInsts] {
  if {![regexp "^${prefix}\[0-9\]+$" [$inst getName]]} {
    if {[string match HB* [[$inst getMaster] getName]]} {
      lappend resized [$inst getName]
    }
    continue
  }
  incr total
  set delay_cell [string match HB* [[$inst getMaster] getName]]
  if {$delay_cell} {
    incr delay_total
  }
  set output ""
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  set reached {}
  if {$output ne "" && $output ne "NULL"} {
    set reached [endpoints $output]
  }
  set tally {}
  foreach class $reached {
    dict incr tally $class
  }
  set classes {}
  foreach {class count} [lsort -integer -decreasing -stride 2 -index 1 $tally] {
    lappend classes $class
  }
  set start [expr {$input ne "" && $input ne "NULL" ? [startpoint $input 0] : ""}]
  if {[llength $classes] == 0} {
    set class "unknown: no endpoint"
  } elseif {[string match "input port*" $start]} {
    set class "input port"
  } else {
    set class [lindex $classes 0]
  }
  if {[string match unknown* $class]} {
    incr unknown
  }
  dict incr counts $class
  if {$delay_cell} {
    dict incr delay_counts $class
  }
  if {$out_file ne ""} {
    puts $listing "[$inst getName]\t[[$inst getMaster] getName]\t$class\t$start"
  }
}
if {$out_file ne ""} {
  close $listing
  say "every cell with its master, class and startpoint is in $out_file"
}

# Report the classes, largest first
say [format "%6s  %7s  %6s  %s" cells buffers delay class]
set rows {}
dict for {class count} $counts {
  set delay [expr {[dict exists $delay_counts $class] ? [dict get $delay_counts $class] : 0}]
  lappend rows [list $class $count $delay]
}
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row class count delay
  say [format "%6d  %7d  %6d  %s" $count [expr {$count - $delay}] $delay $class]
}
say [format "%6d  %7d  %6d  total" $total [expr {$total - $delay_total}] $delay_total]
if {[llength $resized]} {
  say "[llength $resized] cells of other names were resized to delay cells, such as [lindex [lsort $resized] 0], and are not counted"
}
if {$total == 0} {
  stop "no cell is named $prefix<number>, so no hold repair cell was found"
}
if {$unknown} {
  stop "$unknown hold repair cells lead to an endpoint of no known class"
}
if {$limit ne ""} {
  if {$total > $limit} {
    stop "$total hold repair cells, over the limit of $limit"
  }
  say "$total hold repair cells, within the limit of $limit"
}
say PASS
