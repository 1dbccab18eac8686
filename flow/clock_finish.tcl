# Clock tree completion and repair

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Pad the core clock branches with buffers ahead of their roots, at the slow corner. The west
# and array branches are padded until their registers' mean arrivals are within half a buffer's
# delay of each other, short of a buffer that would widen the spread, and the SRAM branch until
# its clock pins arrive the set advance ahead of the later branch. The early SRAM clock lends
# hold time to the SRAM inputs and read time to their outputs.
proc branch_arrivals {clock} {
  set sums {west 0.0 array 0.0 sram 0.0}
  set counts {west 0 array 0 sram 0}
  set latest -1e30
  set earliest 1e30
  set srams [get_pins -of_objects [get_cells -hierarchical -filter is_memory] -filter is_clock]
  foreach pin [concat [all_registers -clock [get_clocks $clock] -clock_pins] $srams] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set unit [lindex [split $name .] 0]
    set arrival [get_property $pin arrival_max_rise]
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
    dict set sums $branch [expr {[dict get $sums $branch] + $arrival}]
    dict incr counts $branch
    if {$branch ne "sram"} {
      set latest [expr {max($latest, $arrival)}]
    }
    set earliest [expr {min($earliest, $arrival)}]
  }
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter {ref_name =~ ICG*}] -filter {direction == input && is_clock}] {
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
  set means [dict create spread [expr {$latest - $earliest}]]
  foreach branch {west array sram} {
    dict set means $branch [expr {[dict get $sums $branch] / max(1, [dict get $counts $branch])}]
  }
  return $means
}

# Put a delay buffer ahead of a branch root, so that the root still drives its tree, or take it out
proc pad_branch {block master name index} {
  set root [$block findInst ${name}_root]
  set input [$root findITerm A]
  set source [$input getNet]
  set buffer [odb::dbInst_create $block $master ${name}_delay$index]
  set net [odb::dbNet_create $block ${name}_delayed$index]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $input connect $net
  $buffer setLocation {*}[$root getLocation]
  $buffer setPlacementStatus PLACED
}
proc unpad_branch {block name index} {
  set buffer [$block findInst ${name}_delay$index]
  set input [[$block findInst ${name}_root] findITerm A]
  set net [$input getNet]
  set source [[$buffer findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $input connect $source
}

set reference [lindex $::env(CLOCK_ROOT_NETS) 0]
set pad_master [$db findMaster $::env(CLOCK_DELAY_BUFFER)]
lassign $::env(CLOCK_BRANCH_NETS) west_name array_name sram_name
set half_step [expr {$::env(CLOCK_DELAY_STEP) / 2.0}]
set pair_done 0
set last ""
for {set stage 0} {$stage < 30} {incr stage} {
  estimate_parasitics -placement
  set means [branch_arrivals $reference]
  dict with means {
    puts [format "Clock tree: mean arrival of the west branch %.1f ps, array branch %.1f ps, SRAM branch %.1f ps, spread %.1f ps" \
      $west $array $sram $spread]

    # Take out a pair buffer that widened the spread
    if {$last ne "" && $spread > $last_spread} {
      unpad_branch $block $last [expr {$stage - 1}]
      puts "Clock tree: the last buffer ahead of $last widened the spread and is taken out"
      set pair_done 1
      set last ""
      continue
    }
    set target [expr {max($west, $array)}]
    set early ""
    set last ""
    if {!$pair_done && abs($array - $west) >= $half_step} {
      set early [expr {$west < $array ? $west_name : $array_name}]
      set last $early
      set last_spread $spread
    } elseif {$target - $::env(SRAM_CLOCK_ADVANCE) - $sram >= $half_step} {
      set pair_done 1
      set early $sram_name
    }
  }
  if {$early eq ""} {
    break
  }
  pad_branch $block $pad_master $early $stage
}

set delay_buffer [get_lib_cells */$::env(CLOCK_DELAY_BUFFER)]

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

# Stitch the scan chains again from the built tree
source [file join [file dirname [info script]] scan_order.tcl]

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
