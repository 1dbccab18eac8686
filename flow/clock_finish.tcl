# Clock tree completion and repair

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the tree's leaf buffers: clock buffers that drive register clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SI] ne "NULL"} {
      lappend leaves $inst
      break
    }
  }
}

# Hang each SRAM clock pin on the register tree. Its own buffer, which keeps the pin's 25 fF off
# the tree, takes the place of a leaf: it is fed from the input of the nearest free leaf buffer of
# the SRAM's clock and stands at the pin, so the SRAM is clocked with the registers around it.
set sram_buffer [$db findMaster $::env(SRAM_CLOCK_BUFFER)]

# Find the clock port at the root of a tree net
proc root_of {net} {
  for {set step 0} {$step < 30} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set taken {}
foreach entry $::sram_clock_pins {
  lassign $entry name pin clock
  set sram [$block findInst $name]
  set box [[$sram findITerm $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e30
  foreach leaf $leaves {
    set input [[$leaf findITerm A] getNet]
    if {[dict exists $taken [$input getName]]} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best && [root_of $input] eq $clock} {
      set best $distance
      set nearest $leaf
    }
  }
  set source [[$nearest findITerm A] getNet]
  dict set taken [$source getName] 1

  set buffer [odb::dbInst_create $block $sram_buffer "${name}_clock_buffer"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  [$sram findITerm $pin] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s/%s on %s, ahead of the leaf %s %.1f um away" $name $pin [$source getName] [$nearest getName] [expr {$best / $dbu}]]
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
set reference [lindex $::env(CLOCK_ROOT_NETS) 0]
set delay_buffer [get_lib_cells */$::env(CLOCK_DELAY_BUFFER)]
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
