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

# Reorder each scan chain by clock leaf. A shift path between flops on different leaves loses
# the derate on both clock paths below their common point, which is more than the flop's own
# clock-to-output covers, so every such link needs hold buffers. The chain keeps its flops and
# its ends, and takes them leaf by leaf, the leaves of one parent together, in the order in
# which the chain first met them.
proc scan_successor {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [[$iterm getInst] findITerm SE] ne "NULL"} {
      return [$iterm getInst]
    }
  }
  if {$depth < 3} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set found [scan_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}
proc clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach pin {A CLK} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [[$input getNet] getName]
        }
      }
    }
  }
  return ""
}
set cross_before 0
set cross_after 0
set unused_buffers {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set chain {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {[set flop [scan_successor $net 0]] ne ""} {
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $chain] < 3} {
    continue
  }

  # Group the inner flops by leaf and parent, in order of first appearance
  set parents {}
  set leaves {}
  foreach flop [lrange $chain 1 end-1] {
    set leaf [[$flop findITerm CLK] getNet]
    set parent [clock_parent $leaf]
    dict lappend leaves [$leaf getName] $flop
    if {![dict exists $parents $parent] || [lsearch -exact [dict get $parents $parent] [$leaf getName]] < 0} {
      dict lappend parents $parent [$leaf getName]
    }
  }
  set order [list [lindex $chain 0]]
  dict for {parent names} $parents {
    foreach name $names {
      lappend order {*}[dict get $leaves $name]
    }
  }
  lappend order [lindex $chain end]

  # Count the links between leaves, then link the flops in the new order
  foreach sequence [list $chain $order] counter {cross_before cross_after} {
    for {set link 1} {$link < [llength $sequence]} {incr link} {
      if {[[[lindex $sequence $link] findITerm CLK] getNet] ne [[[lindex $sequence $link-1] findITerm CLK] getNet]} {
        incr $counter
      }
    }
  }
  for {set link 1} {$link < [llength $order] - 1} {incr link} {
    set si [[lindex $order $link] findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect [[[lindex $order $link-1] findITerm QN] getNet]
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend unused_buffers [$iterm getInst]
      }
    }
  }
}

# Remove the buffers that fed only shift inputs
foreach buffer [lsort -unique $unused_buffers] {
  set output [[$buffer findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}
puts "Scan chains: $index chains reordered by clock leaf, links between leaves $cross_before before and $cross_after after"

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
