# Clock tree completion and repair

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Pad the core clock branches with buffers at their roots, at the slow corner. The west and
# array branches are padded until their registers' mean arrivals are within half a buffer's
# delay of each other, and the SRAM branch until its clock pins arrive the set advance ahead
# of that. The early SRAM clock lends hold time to the SRAM inputs and read time to the outputs.
proc branch_arrivals {clock} {
  set sums {west 0.0 array 0.0 sram 0.0}
  set counts {west 0 array 0 sram 0}
  set srams [get_pins -of_objects [get_cells -hierarchical -filter is_memory] -filter is_clock]
  foreach pin [concat [all_registers -clock [get_clocks $clock] -clock_pins] $srams] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set unit [lindex [split $name .] 0]
    if {[get_property $cell is_memory]} {
      if {[lsearch -exact $srams $pin] < 0} {
        continue
      }
      set branch sram
    } elseif {$unit eq $name || [lsearch -exact $::env(CLOCK_WEST_UNITS) $unit] >= 0} {
      set branch west
    } else {
      set branch array
    }
    dict set sums $branch [expr {[dict get $sums $branch] + [get_property $pin arrival_max_rise]}]
    dict incr counts $branch
  }
  set means {}
  foreach branch {west array sram} {
    dict set means $branch [expr {[dict get $sums $branch] / max(1, [dict get $counts $branch])}]
  }
  return $means
}
set reference [lindex $::env(CLOCK_ROOT_NETS) 0]
set delay_buffer [get_lib_cells */$::env(CLOCK_DELAY_BUFFER)]
lassign $::env(CLOCK_BRANCH_NETS) west_name array_name sram_name
set half_step [expr {$::env(CLOCK_DELAY_STEP) / 2.0}]
for {set stage 0} {$stage < 30} {incr stage} {
  estimate_parasitics -placement
  set means [branch_arrivals $reference]
  dict with means {
    puts [format "Clock tree: mean arrival of the west branch %.1f ps, array branch %.1f ps, SRAM branch %.1f ps" $west $array $sram]
    set target [expr {max($west, $array)}]
    if {$target - $west >= $half_step} {
      set early $west_name
    } elseif {$target - $array >= $half_step} {
      set early $array_name
    } elseif {$target - $::env(SRAM_CLOCK_ADVANCE) - $sram >= $half_step} {
      set early $sram_name
    } else {
      break
    }
  }
  insert_buffer -net [get_nets $early] -buffer_cell $delay_buffer -buffer_name ${early}_delay -net_name ${early}_delayed
}

# Balance the control clock's registers to the core clock's mean arrival at the slow corner, by
# buffers at its root. The tree builder delays that tree only as far as hold across the two needs.
proc mean_arrival {clock} {
  set total 0.0
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
foreach clock [lrange $::env(CLOCK_ROOT_NETS) 1 end] {
  for {set stage 0} {$stage < 20} {incr stage} {
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $reference] - [mean_arrival $clock]}]
    puts [format "Clock tree: %s registers arrive %.1f ps before %s registers on average" $clock $gap $reference]
    if {$gap < $::env(CLOCK_DELAY_STEP) / 2.0} {
      break
    }
    insert_buffer -net [get_nets $clock] -buffer_cell $delay_buffer -buffer_name ${clock}_delay -net_name ${clock}_delayed
  }
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Time the ports from the built tree: the constraints read the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Hold the SRAM inputs to a larger hold uncertainty than the constraints' 8 ps. Their long
# channel wires change most between the estimates and extraction, and one missed by 2 ps.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter is_memory] -filter is_clock]
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_clock_pins
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
