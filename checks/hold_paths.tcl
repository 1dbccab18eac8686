# Hold paths by endpoint class

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc say {text} {
  puts "hold_paths: $text"
  flush stdout
}

proc stop {text} {
  say $text
  say FAIL
  exit 1
}

# Read the libraries of one corner and the layout
set libs [env_or HOLD_PATHS_LIBS ""]
if {$libs eq ""} {
  stop "cannot run: HOLD_PATHS_LIBS is empty"
}
foreach lib $libs {
  read_liberty $lib
}
set database [env_or HOLD_PATHS_DB ""]
if {$database eq "" || ![file isfile $database]} {
  stop "cannot run: database '$database' does not exist"
}
read_db $database
set block [ord::get_db_block]
set sdc [env_or HOLD_PATHS_SDC ""]
if {$sdc eq "" || ![file isfile $sdc]} {
  stop "cannot run: constraints '$sdc' do not exist"
}

# Time the ports from the built tree, as the layout's stages do
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set sram_uncertainty [env_or HOLD_PATHS_SRAM_UNCERTAINTY ""]
if {$sram_uncertainty ne ""} {
  set_clock_uncertainty -hold $sram_uncertainty \
    [get_pins -of_objects [get_cells -hierarchical -filter is_memory] -filter is_clock]
}
set spef [env_or HOLD_PATHS_SPEF ""]
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
say "reading $database with [llength $libs] libraries, parasitics [expr {$spef eq "" ? "from placement" : "from $spef"}]"

source [file join [file dirname [file normalize [info script]]] hold_classes.tcl]

# Collect every endpoint under the margin with its worst path
set margin [env_or HOLD_PATHS_MARGIN 0]
set scale [expr {1e-12 / [sta::unit_scale time]}]
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [expr {$margin * $scale}]]
say "[llength $paths] endpoints with hold slack under $margin ps"

# Class each endpoint as the hold buffers are classed
set classes {}
foreach path $paths {
  set end_pin [get_property $path endpoint]
  set start_pin [get_property $path startpoint]
  set slack [expr {[get_property $path slack] / $scale}]
  set start_name [get_full_name $start_pin]
  if {[get_ports -quiet $start_name] ne "" && [get_property [get_ports $start_name] direction] eq "input"} {
    set class "input port"
  } elseif {[get_ports -quiet [get_full_name $end_pin]] ne ""} {
    set class "output port"
  } else {
    set class [endpoint_class [sta::sta_to_db_pin $end_pin]]
    if {$class eq ""} {
      set class "other endpoint"
    }
  }
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create count 0 total 0.0 worst 1e9 end "" start ""]
  }
  dict with classes $class {
    incr count
    set total [expr {$total - min(0.0, $slack - $margin)}]
    if {$slack < $worst} {
      set worst $slack
      set end [get_full_name $end_pin]
      set start $start_name
    }
  }
}

# Report the classes, largest shortfall first, and the worst path of each
set rows {}
dict for {class data} $classes {
  lappend rows [list $class [dict get $data count] [dict get $data total] [dict get $data worst] \
    [dict get $data start] [dict get $data end]]
}
set rows [lsort -real -decreasing -index 2 $rows]
say [format "%9s %11s %10s  %s" endpoints "short, ps" "worst, ps" class]
foreach row $rows {
  lassign $row class count total worst
  say [format "%9d %11.0f %10.1f  %s" $count $total $worst $class]
}
set out_file [env_or HOLD_PATHS_OUT ""]
if {$out_file ne ""} {
  file mkdir [file dirname $out_file]
  set listing [open $out_file w]
  foreach row [lrange $rows 0 [env_or HOLD_PATHS_REPORTED 12]-1] {
    lassign $row class count total worst start end
    puts $listing [format "class %s: %d endpoints, worst %.1f ps from %s to %s" $class $count $worst $start $end]
    sta::redirect_string_begin
    report_checks -path_delay min -to $end -format full_clock_expanded -fields {slew cap fanout} -digits 1
    puts $listing [sta::redirect_string_end]
  }
  close $listing
  say "the worst path of each class is in $out_file"
}
say PASS
