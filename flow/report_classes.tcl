# Slack by path class

set platform $::env(FLOW_HOME)/platforms/asap7
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_DB)

# Read the parasitics ahead of the constraints, as sign-off does, because the port budgets take
# their reference register from the clock arrivals at that point
set parasitics "placement estimate"
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
  set parasitics [file tail $::env(STAGE_SPEF)]
}

# Hold back output budgets that count from a reference register
set pinned_outputs {}
rename set_output_delay set_output_delay_as_read
proc set_output_delay {args} {
  if {"-reference_pin" in $args} {
    lappend ::pinned_outputs $args
  } else {
    set_output_delay_as_read {*}$args
  }
}

# Time the ports from the built tree
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
rename set_output_delay {}
rename set_output_delay_as_read set_output_delay
set_propagated_clock [all_clocks]
if {$parasitics eq "placement estimate"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(REPORT_DIR)/placement_$::env(REPORT_CORNER).spef
}

# Count output budgets from the reference register's late arrival for setup and its early one for
# hold, with no pessimism removed, as sign-off's timer does. The layout tool takes the early
# arrival for setup and the late one for hold and removes the common clock path's pessimism,
# which put the worst output port 26 ps under sign-off at SS.
foreach call $pinned_outputs {
  set options {}
  set values {}
  set sides {}
  for {set index 0} {$index < [llength $call]} {incr index} {
    set word [lindex $call $index]
    switch -- $word {
      -clock { set clock [lindex $call [incr index]] }
      -reference_pin { set reference [lindex $call [incr index]] }
      -max - -min { lappend sides [string range $word 1 end] }
      default {
        if {[string match -* $word]} {
          lappend options $word
        } else {
          lappend values $word
        }
      }
    }
  }
  lassign $values delay ports
  set clock_name [get_name [get_clocks $clock]]
  with_output_to_variable arrivals { report_arrival $reference }
  if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> early late]} {
    error "no rising arrival of $clock_name at [get_full_name $reference]"
  }
  if {![llength $sides]} {
    set sides {min max}
  }
  foreach side $sides {
    set arrival [expr {$side eq "max" ? $late : $early}]
    set_output_delay -clock $clock -$side {*}$options [expr {$delay - $arrival}] $ports
  }
}
puts "[llength $pinned_outputs] output budgets counted from their reference register"

# Hold the SRAM inputs to the layout's larger hold uncertainty
set sram_cells [get_cells -hierarchical -filter is_memory]
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) [get_pins -of_objects $sram_cells -filter is_clock]

# Sort an endpoint's worst path into its class
set arithmetic_units {u_elimination u_reconstruction_array u_syndrome_array u_matrix_builder}
proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set end_name [get_full_name $end]
  set start_name [get_full_name $start]
  if {[string first / $end_name] < 0} {
    return "port out"
  }
  if {[string first / $start_name] < 0} {
    return "port in"
  }
  set start_clock [get_name [get_property $path_end startpoint_clock]]
  set end_clock [get_name [get_property $path_end endpoint_clock]]
  if {[string match */ENA $end_name]} {
    return "gate enable"
  }
  if {$start_clock ne $end_clock} {
    return crossing
  }
  set end_cell [get_cells -of_objects [get_pins $end_name]]
  if {[get_property $end_cell is_memory]} {
    return "SRAM input"
  }
  set start_cell [get_cells -of_objects [get_pins $start_name]]
  if {[get_property $start_cell is_memory]} {
    return "SRAM read"
  }
  set unit [lindex [split $end_name ./] 0]
  if {$unit in $::arithmetic_units} {
    return arithmetic
  }
  return control
}

# Collect the worst path of every endpoint under the limit
set side $::env(REPORT_SIDE)
set limit $::env(REPORT_LIMIT)
set classes {}
set worst_paths {}
foreach path_end [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 -slack_max $limit] {
  set class [path_class $path_end]
  set slack [get_property $path_end slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0 0.0 $slack]
    dict set worst_paths $class $path_end
  }
  lassign [dict get $classes $class] count failing total worst
  incr count
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
  if {$slack < $worst} {
    set worst $slack
    dict set worst_paths $class $path_end
  }
  dict set classes $class [list $count $failing $total $worst]
}

# Write the table and the worst path of each class
set kind [expr {$side eq "max" ? "setup" : "hold"}]
set out [open $::env(REPORT_DIR)/classes_${kind}_$::env(REPORT_CORNER).txt w]
puts $out "$kind at $::env(REPORT_CORNER), [file tail $::env(STAGE_DB)], $parasitics, endpoints under [format %.0f $limit] ps"
puts $out [format "%-12s %9s %8s %10s %9s" class endpoints failing tns_ps worst_ps]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] count failing total worst
  puts $out [format "%-12s %9d %8d %10.1f %9.1f" [string map {" " _} $class] $count $failing $total $worst]
}
close $out
puts [read [open $::env(REPORT_DIR)/classes_${kind}_$::env(REPORT_CORNER).txt]]
set paths $::env(REPORT_DIR)/classes_${kind}_$::env(REPORT_CORNER).rpt
file delete $paths
foreach class [lsort [dict keys $classes]] {
  set path_end [dict get $worst_paths $class]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set through [expr {[string first / $start] < 0 ? [get_ports $start] : [get_pins $start]}]
  set to [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
  report_checks -path_delay $side -through $through -to $to -fields {slew cap fanout} -digits 1 >> $paths
}

# Report the named endpoints alone: ports by name, register pins as CELL/PIN
if {[info exists ::env(REPORT_ENDPOINTS)] && [string trim $::env(REPORT_ENDPOINTS)] ne ""} {
  set named {}
  foreach name $::env(REPORT_ENDPOINTS) {
    if {[string first / $name] < 0} {
      set object [get_ports $name]
    } else {
      set cell_name [string range $name 0 [expr {[string last / $name] - 1}]]
      set pin_name [string range $name [expr {[string last / $name] + 1}] end]
      set object ""
      foreach cell [get_cells -hierarchical *] {
        if {[get_full_name $cell] eq $cell_name} {
          set object [get_pins -of_objects $cell -filter "name == $pin_name"]
          break
        }
      }
    }
    if {$object eq ""} {
      error "no endpoint $name"
    }
    lappend named $name $object
  }
  set table $::env(REPORT_DIR)/endpoints_${kind}_$::env(REPORT_CORNER).txt
  set out [open $table w]
  puts $out "$kind at $::env(REPORT_CORNER), [file tail $::env(STAGE_DB)], $parasitics, named endpoints"
  foreach {name object} $named {
    set path_end [lindex [find_timing_paths -path_delay $side -to $object] 0]
    puts $out [format "%-40s %9.1f" $name [get_property $path_end slack]]
  }
  close $out
  puts [read [open $table]]
  set paths $::env(REPORT_DIR)/endpoints_${kind}_$::env(REPORT_CORNER).rpt
  file delete $paths
  foreach {name object} $named {
    report_checks -path_delay $side -to $object -fields {slew cap fanout} -digits 1 >> $paths
  }
}
