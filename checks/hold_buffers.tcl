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

source [file join [file dirname [file normalize [info script]]] hold_classes.tcl]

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
