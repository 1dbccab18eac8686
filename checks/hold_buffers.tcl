# Hold buffers by endpoint class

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
say "reading $database, hold buffers named $prefix<number>"

source [file join [file dirname [file normalize [info script]]] hold_classes.tcl]

# Classify every hold buffer by the endpoints it delays
set counts {}
set total 0
set unknown 0
set out_file [env_or HOLD_BUFFERS_OUT ""]
if {$out_file ne ""} {
  file mkdir [file dirname $out_file]
  set listing [open $out_file w]
}
foreach inst [$block getInsts] {
  if {![regexp "^${prefix}\[0-9\]+$" [$inst getName]]} {
    continue
  }
  incr total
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
  if {$out_file ne ""} {
    puts $listing "[$inst getName]\t[[$inst getMaster] getName]\t$class\t$start"
  }
}
if {$out_file ne ""} {
  close $listing
  say "every buffer with its class and startpoint is in $out_file"
}

# Report the classes, largest first
say [format "%6s  %s" buffers class]
set rows {}
dict for {class count} $counts {
  lappend rows [list $class $count]
}
foreach row [lsort -integer -decreasing -index 1 $rows] {
  say [format "%6d  %s" [lindex $row 1] [lindex $row 0]]
}
say [format "%6d  total" $total]
if {$total == 0} {
  stop "no cell is named $prefix<number>, so no hold buffer was found"
}
if {$unknown} {
  stop "$unknown hold buffers lead to an endpoint of no known class"
}
say PASS
