# Clock insertion, spread and slew

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc say {text} {
  puts "clock_tree: $text"
  flush stdout
}

proc stop {status text} {
  say $text
  say FAIL
  exit $status
}

proc require_file {path what} {
  if {$path eq "" || ![file isfile $path]} {
    stop 2 "cannot run: $what '$path' does not exist"
  }
}

set script [file normalize [info script]]
set out_dir [file normalize [env_or CLOCK_TREE_OUT build/checks/clock_tree]]
set sdc [env_or CLOCK_TREE_SDC ""]
set mode [file rootname [file tail $sdc]]
set corners [env_or CLOCK_TREE_CORNERS ""]
set max_insertion [env_or CLOCK_TREE_MAX_INSERTION 380]
set max_spread [env_or CLOCK_TREE_MAX_SPREAD 60]
set spread_margin [env_or CLOCK_TREE_SPREAD_MARGIN 10]

# Corner session
proc time_corner {corner} {
  global sdc mode out_dir max_insertion max_spread spread_margin

  # Read the layout
  if {[env_or CLOCK_TREE_ODB ""] ne ""} {
    require_file $::env(CLOCK_TREE_ODB) "database"
    read_db $::env(CLOCK_TREE_ODB)
  } else {
    set lefs [env_or CLOCK_TREE_LEFS ""]
    if {$lefs eq ""} {
      stop 2 "cannot run: CLOCK_TREE_LEFS is empty"
    }
    foreach lef $lefs {
      require_file $lef "LEF"
      read_lef $lef
    }
    require_file [env_or CLOCK_TREE_DEF ""] "DEF"
    read_def $::env(CLOCK_TREE_DEF)
  }
  if {[ord::get_db_block] eq "NULL"} {
    stop 2 "cannot run: no design was read"
  }

  # Read this corner's libraries
  set libs [env_or CLOCK_TREE_LIBS_$corner ""]
  if {$libs eq ""} {
    stop 2 "cannot run: CLOCK_TREE_LIBS_$corner is empty"
  }
  foreach lib $libs {
    require_file $lib "Liberty"
    read_liberty $lib
  }

  # Note every clock-path transition limit while the constraints are read
  set ::clock_path_limits {}
  rename set_max_transition sdc_set_max_transition
  proc set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
      set words [lsearch -all -inline -not -regexp $args {^-}]
      set limit [lindex $words 0]
      foreach object [lindex $words 1] {
        if {[catch {get_property -object_type clock $object name} name]} {
          set name [get_property [get_clocks $object] name]
        }
        if {![dict exists $::clock_path_limits $name] || $limit < [dict get $::clock_path_limits $name]} {
          dict set ::clock_path_limits $name $limit
        }
      }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
  }
  require_file $sdc "SDC"
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {[llength [all_clocks]] == 0} {
    stop 2 "cannot run: $sdc defines no clock"
  }

  # Annotate parasitics
  set spef [env_or CLOCK_TREE_SPEF_$corner ""]
  if {$spef ne ""} {
    require_file $spef "SPEF"
    say "$corner: reading parasitics from $spef"
    read_spef $spef
  } else {
    set rc [env_or CLOCK_TREE_RC ""]
    require_file $rc "wire RC script (no SPEF for corner $corner)"
    say "$corner: no SPEF, estimating parasitics from placement with $rc"
    source $rc
    estimate_parasitics -placement
  }
  sta::find_timing

  # Convert the limits from ps to the timer's unit
  set scale [expr {1e-12 / [sta::unit_scale time]}]
  set insertion_limit [expr {$max_insertion * $scale}]
  set spread_limit [expr {$max_spread * $scale}]

  # Collect the clock network and its clock pins
  set sinks {}
  set tree {}
  set unclocked {}
  foreach pin [get_pins -hierarchical *] {
    set clocks [get_property $pin clocks]
    set port [$pin liberty_port]
    set clock_pin [expr {$port ne "NULL" && [get_property $pin direction] eq "input" && [get_property $port is_clock]}]
    if {[llength $clocks] == 0} {
      if {$clock_pin} {
        lappend unclocked [get_full_name $pin]
      }
      continue
    }
    set clock_names [lsort -unique [lmap clock $clocks {get_property $clock name}]]
    lappend tree [list [get_full_name $pin] $clock_names [get_property $pin slew_max]]
    if {$clock_pin} {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_property $cell liberty_cell]
      if {[get_property $lib_cell is_memory]} {
        set kind sram
      } elseif {[get_property $port is_register_clock]} {
        set kind register
      } elseif {[regexp {^ICG} [get_property $cell ref_name]]} {
        set kind gate
      } else {
        set kind other
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      lappend sinks [list [get_full_name $pin] $clock_names $kind $arrival]
    }
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend tree [list [get_full_name $source] [list [get_property $clock name]] [get_property $source slew_max]]
    }
  }

  # Count the clock pins by kind and clock
  set counts {}
  foreach sink $sinks {
    lassign $sink name clock_names kind arrival
    dict incr counts $kind
    foreach clock $clock_names {
      dict incr counts $clock
    }
  }
  say "$corner: [llength $sinks] clock pins: [dict get [dict merge {register 0 gate 0 sram 0 other 0} $counts] register] register,\
    [dict get [dict merge {gate 0} $counts] gate] clock gate, [dict get [dict merge {sram 0} $counts] sram] SRAM,\
    [dict get [dict merge {other 0} $counts] other] other"
  set failed 0
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    if {[dict exists $counts $name]} {
      say "$corner: clock $name reaches [dict get $counts $name] clock pins"
    } else {
      say "$corner: clock $name reaches no clock pin"
      set failed 1
    }
  }
  if {[llength $sinks] == 0} {
    stop 1 "$corner: no clock pin carries a clock"
  }
  if {[llength $unclocked]} {
    say "$corner: [llength $unclocked] clock pins get no clock, for example [lrange $unclocked 0 4]"
    set failed 1
  }

  # Write the pin table
  file mkdir $out_dir
  set table_file [file join $out_dir "${mode}_${corner}_arrivals.txt"]
  set table [open $table_file w]
  puts $table [format "%-10s %-12s %-10s %s" "arrival" "clock" "kind" "pin"]
  set ordered [lsort -real -decreasing -index 3 $sinks]
  foreach sink $ordered {
    lassign $sink name clock_names kind arrival
    puts $table [format "%10.2f %-12s %-10s %s" [expr {$arrival / $scale}] [join $clock_names ,] $kind $name]
  }
  close $table
  say "$corner: every clock pin's arrival is in $table_file"

  # Judge insertion and spread across both clocks
  set latest [lindex $ordered 0]
  set earliest [lindex $ordered end]
  set latest_ps [expr {[lindex $latest 3] / $scale}]
  set earliest_ps [expr {[lindex $earliest 3] / $scale}]
  set spread_ps [expr {$latest_ps - $earliest_ps}]
  say "$corner: latest clock pins"
  foreach sink [lrange $ordered 0 4] {
    say [format "    %8.2f ps  %-10s %-8s %s" [expr {[lindex $sink 3] / $scale}] [join [lindex $sink 1] ,] [lindex $sink 2] [lindex $sink 0]]
  }
  say "$corner: earliest clock pins"
  foreach sink [lreverse [lrange $ordered end-4 end]] {
    say [format "    %8.2f ps  %-10s %-8s %s" [expr {[lindex $sink 3] / $scale}] [join [lindex $sink 1] ,] [lindex $sink 2] [lindex $sink 0]]
  }
  set over_insertion 0
  foreach sink $ordered {
    if {[lindex $sink 3] > $insertion_limit} {
      incr over_insertion
    }
  }
  say [format "%s: insertion %.2f ps (limit %.2f), %d clock pins over" $corner $latest_ps $max_insertion $over_insertion]
  # Keep the margin under the spread cap, so that later repair and change stages fit
  set spread_bound [expr {$max_spread - $spread_margin}]
  say [format "%s: spread %.2f ps, from %.2f to %.2f ps (limit %.2f, the cap %.2f less %.2f of margin)" \
    $corner $spread_ps $earliest_ps $latest_ps $spread_bound $max_spread $spread_margin]
  if {$over_insertion > 0} {
    set failed 1
  }
  if {$spread_ps > $spread_bound} {
    say [format "%s: spread %.2f ps leaves %.2f ps under the %.2f ps cap, less than %.2f" \
      $corner $spread_ps [expr {$max_spread - $spread_ps}] $max_spread $spread_margin]
    set failed 1
  }

  # Judge slew on the clock network where the constraints limit it
  set slew_note none
  set ordered_slews [lsort -real -decreasing -index 2 $tree]
  if {[dict size $::clock_path_limits] == 0} {
    say "$corner: $sdc sets no clock-path transition limit, so slew is reported only"
    foreach entry [lrange $ordered_slews 0 4] {
      say [format "    %8.2f ps  %s" [expr {[lindex $entry 2] / $scale}] [lindex $entry 0]]
    }
  } else {
    set over_slew {}
    dict for {clock limit} $::clock_path_limits {
      say "$corner: clock $clock has a clock-path transition limit of $limit"
    }
    foreach entry $ordered_slews {
      lassign $entry name clock_names slew
      foreach clock $clock_names {
        if {[dict exists $::clock_path_limits $clock] && $slew > [dict get $::clock_path_limits $clock]} {
          lappend over_slew [list $name $clock $slew [dict get $::clock_path_limits $clock]]
          break
        }
      }
    }
    say [format "%s: %d clock network pins checked, worst slew %.2f ps at %s, %d over the limit" \
      $corner [llength $tree] [expr {[lindex $ordered_slews 0 2] / $scale}] [lindex $ordered_slews 0 0] [llength $over_slew]]
    foreach entry [lrange $over_slew 0 9] {
      say [format "    %8.2f ps over %s ps  %s (%s)" [expr {[lindex $entry 2] / $scale}] [lindex $entry 3] [lindex $entry 0] [lindex $entry 1]]
    }
    if {[llength $over_slew]} {
      set failed 1
    }
    set slew_note [format "%.2f" [expr {[lindex $ordered_slews 0 2] / $scale}]]
  }

  say [format "result %s %s insertion %.2f spread %.2f slew %s %s" $mode $corner $latest_ps $spread_ps $slew_note \
    [expr {$failed ? "FAIL" : "PASS"}]]
  exit $failed
}

# Child session for one corner
if {[env_or CLOCK_TREE_CORNER ""] ne ""} {
  if {[catch {time_corner $::env(CLOCK_TREE_CORNER)} message]} {
    stop 2 "cannot run: $message"
  }
  exit 0
}

# Check the inputs before any session starts
if {$corners eq "" || $sdc eq ""} {
  foreach line {
    "usage: openroad -exit -no_init checks/clock_tree.tcl, with the inputs in the environment:"
    "  CLOCK_TREE_DEF and CLOCK_TREE_LEFS  layout, technology LEF first (or CLOCK_TREE_ODB)"
    "  CLOCK_TREE_SDC                      constraints of one mode"
    "  CLOCK_TREE_CORNERS                  corner names, such as \"ss ff tt\""
    "  CLOCK_TREE_LIBS_<corner>            Liberty files of each corner"
    "  CLOCK_TREE_SPEF_<corner>            parasitics of each corner, or else"
    "  CLOCK_TREE_RC                       set_layer_rc and set_wire_rc script for placement estimates"
    "  CLOCK_TREE_MAX_INSERTION            latest clock arrival, ps (380)"
    "  CLOCK_TREE_MAX_SPREAD               spread cap over both clocks, ps (60)"
    "  CLOCK_TREE_SPREAD_MARGIN            margin the spread must leave under the cap, ps (10)"
    "  CLOCK_TREE_OUT                      folder for logs and arrival tables (build/checks/clock_tree)"
    "  CLOCK_TREE_TIMER, CLOCK_TREE_THREADS  timer command (openroad) and its threads (4)"
  } {
    puts $line
  }
  stop 2 "cannot run: CLOCK_TREE_CORNERS or CLOCK_TREE_SDC is empty"
}
require_file $sdc "SDC"
if {![string is double -strict $max_insertion] || ![string is double -strict $max_spread]
    || ![string is double -strict $spread_margin]} {
  stop 2 "cannot run: limits '$max_insertion', '$max_spread' and '$spread_margin' are not numbers"
}
file mkdir $out_dir
say "mode $mode from $sdc, corners $corners"
say "limits: insertion $max_insertion ps, spread $max_spread ps less $spread_margin ps of margin"

# Time each corner in a session of its own, because one session with several corners
# mixes their latencies on generated and divided clocks
set openroad [env_or CLOCK_TREE_TIMER openroad]
set threads [env_or CLOCK_TREE_THREADS 4]
set results {}
set failed 0
foreach corner $corners {
  set log_file [file join $out_dir "${mode}_${corner}.log"]
  say "$corner: timing, log in $log_file"
  set ::env(CLOCK_TREE_CORNER) $corner
  set session [open "|[list $openroad -no_init -no_splash -threads $threads -exit $script 2>@1]" r]
  set log [open $log_file w]
  set result ""
  while {[gets $session line] >= 0} {
    puts $log $line
    if {[string match "clock_tree: result *" $line]} {
      set result [lrange $line 2 end]
    } elseif {[string match "clock_tree:*" $line] || [string match "*ERROR*" $line] || [string match "Error*" $line]} {
      puts $line
      flush stdout
    }
  }
  close $log
  set status 0
  if {[catch {close $session} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 2}]
  }
  unset ::env(CLOCK_TREE_CORNER)
  if {$result eq ""} {
    say "$corner: the session ended with status $status and no result"
    lappend results [list $corner - - - FAIL]
    set failed 1
    continue
  }
  lappend results [list $corner [lindex $result 3] [lindex $result 5] [lindex $result 7] [lindex $result 8]]
  if {$status != 0 || [lindex $result 8] ne "PASS"} {
    set failed 1
  }
}

# Summarize
say [format "%-8s %12s %12s %12s %s" corner "insertion" "spread" "clock slew" result]
foreach row $results {
  say [format "%-8s %12s %12s %12s %s" {*}$row]
}
if {$failed} {
  say FAIL
  exit 1
}
say PASS
exit 0
