# Clock tree completion and repair

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Pad the core clock branches and SRAM groups with buffers at the slow corner. Each SRAM
# group's registers arrive the set lead after its SRAM clock pins, on a path that they share
# down to the group root, so the early SRAM clock lends hold time to the SRAM inputs and read
# time to their outputs while the derate falls only on the two short stages below the root.
lassign $::env(CLOCK_BRANCH_NETS) west_name array_name sram_name
set group_count $::env(CLOCK_SRAM_GROUPS)
set ::stage_names [list $west_name $array_name]
for {set index 0} {$index < $group_count} {incr index} {
  lappend ::stage_names ${sram_name}${index}_pins ${sram_name}${index}_registers
}

# Find the branch or SRAM group stage above a clock net, through buffers and clock gates
set ::stage_of_net {}
proc clock_stage {net} {
  set name [$net getName]
  if {[dict exists $::stage_of_net $name]} {
    return [dict get $::stage_of_net $name]
  }
  set stage ""
  if {[lsearch -exact $::stage_names $name] >= 0} {
    set stage $name
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {A CLK} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set stage [clock_stage [$input getNet]]
            break
          }
        }
        break
      }
    }
  }
  dict set ::stage_of_net $name $stage
  return $stage
}

# Mean arrival of the clock pins on each stage, and the spread over registers, gates and SRAMs
proc stage_arrivals {clock} {
  set ::stage_of_net {}
  set sums {}
  set counts {}
  set latest -1e30
  set earliest 1e30
  set srams [get_pins -of_objects [get_cells -hierarchical -filter is_memory] -filter is_clock]
  foreach pin [concat [all_registers -clock [get_clocks $clock] -clock_pins] $srams] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set stage [expr {$net eq "NULL" ? "" : [clock_stage $net]}]
    set arrival [get_property $pin arrival_max_rise]
    if {$stage ne ""} {
      if {![dict exists $sums $stage]} {
        dict set sums $stage 0.0
      }
      dict set sums $stage [expr {[dict get $sums $stage] + $arrival}]
      dict incr counts $stage
    }
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
      set latest [expr {max($latest, $arrival)}]
    }
    set earliest [expr {min($earliest, $arrival)}]
  }
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter {ref_name =~ ICG*}] -filter {direction == input && is_clock}] {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set stage [expr {$net eq "NULL" ? "" : [clock_stage $net]}]
    if {[string match *_pins $stage]} {
      dict set sums ${stage}_gates [expr {([dict exists $sums ${stage}_gates] ? [dict get $sums ${stage}_gates] : 0.0) + $arrival}]
      dict incr counts ${stage}_gates
    }
  }
  set means [dict create spread [expr {$latest - $earliest}] latest $latest earliest $earliest]
  dict for {stage total} $sums {
    dict set means $stage [expr {$total / [dict get $counts $stage]}]
  }
  return $means
}

# Put a delay buffer ahead of a clock stage, so that the stage still drives its tree
proc pad_stage {block master name} {
  set stage [$block findInst $name]
  set input [$stage findITerm A]
  set source [$input getNet]
  for {set index 0} {[$block findInst ${name}_delay$index] ne "NULL"} {incr index} {}
  set buffer [odb::dbInst_create $block $master ${name}_delay$index]
  set net [odb::dbNet_create $block ${name}_delayed$index]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $input connect $net
  $buffer setLocation {*}[$stage getLocation]
  $buffer setPlacementStatus PLACED
}

# First stage of a group's run of repeaters
proc first_stage {block name} {
  if {[$block findInst ${name}_trunk1] ne "NULL"} {
    return ${name}_trunk1
  }
  return ${name}_root
}

set reference [lindex $::env(CLOCK_ROOT_NETS) 0]
set pad_master [$db findMaster $::env(CLOCK_DELAY_BUFFER)]
set lead $::env(SRAM_CLOCK_ADVANCE)
set tap_groups {}
for {set index 0} {$index < $group_count} {incr index} {
  if {[[[[$block findInst [first_stage $block $sram_name$index]] findITerm A] getNet] getName] eq $sram_name} {
    lappend tap_groups $index
  }
}

# Report the branches and groups
proc report_arrivals {means west_name array_name sram_name group_count} {
  set report [format "Clock tree: mean arrival of the west branch %.1f ps, array branch %.1f ps" \
    [dict get $means $west_name] [dict get $means $array_name]]
  for {set index 0} {$index < $group_count} {incr index} {
    set pins [dict get $means $sram_name${index}_pins]
    append report [format ", SRAM group %d %.1f ps with a lead of %.1f ps" $index $pins \
      [expr {[dict get $means $sram_name${index}_registers] - $pins}]]
    if {[dict exists $means $sram_name${index}_pins_gates]} {
      append report [format " behind gates at %.1f ps" [dict get $means $sram_name${index}_pins_gates]]
    }
  }
  puts [format "%s, spread %.1f ps" $report [dict get $means spread]]
}

# Size a stage to the size that comes nearest its aim
proc trim_stage {block name sizes measure} {
  set stage [$block findInst $name]
  set best ""
  foreach size $sizes {
    $stage swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set miss [expr {abs([uplevel 1 $measure])}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $size $miss]
    }
  }
  $stage swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  return $best
}

# Last delay buffer ahead of a stage, or the stage itself where it has none
proc last_pad {block name} {
  set last $name
  for {set index 0} {[$block findInst ${name}_delay$index] ne "NULL"} {incr index} {
    set last ${name}_delay$index
  }
  return $last
}

# Lead that the spread allows a group: the spread aim less its gate's delay and less the distance
# from its registers to the latest clock pin, and never more than the set lead
proc allowed_lead {means name} {
  set gate_delay [expr {[dict get $means ${name}_pins] - [dict get $means ${name}_pins_gates]}]
  set distance [expr {[dict get $means latest] - [dict get $means ${name}_registers]}]
  return [expr {min($::env(SRAM_CLOCK_ADVANCE), $::env(CLOCK_SPREAD_AIM) - $gate_delay - $distance)}]
}

# Pad in three phases: each group's lead, then the earlier of the west and array branches to
# the later one, then each group's registers to the later of the two. A delay buffer is added
# where the gap is over half of its delay there, which is taken from the last buffer added at
# the same stage, so that every stage settles on the nearest step. A group's lead is moved in
# one direction only, on its register or its SRAM side. Each phase ends by sizing one stage per
# gap to take up what the steps leave. A group takes a buffer already at a quarter step, since
# its SRAM clock pins are the earliest pins of the tree and an early group widens the spread.
# A last phase sizes each group's gate stage so that its lead is no more than the spread allows,
# because its gates' clock pins are the earliest pins of the tree.
set steps {}
set sides {}
set trim_sizes $::env(CLOCK_TRIM_BUFFERS)
foreach phase {lead pair groups spread} {
  set last_gaps {}
  for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    set means [stage_arrivals $reference]
    report_arrivals $means $west_name $array_name $sram_name $group_count
    set target [expr {max([dict get $means $west_name], [dict get $means $array_name])}]

    # Gap of each stage that this phase pads
    set gaps {}
    switch $phase {
      lead {
        for {set index 0} {$index < $group_count} {incr index} {
          set name $sram_name$index
          set gap [expr {$lead - ([dict get $means ${name}_registers] - [dict get $means ${name}_pins])}]
          if {![dict exists $sides $name]} {
            dict set sides $name [expr {$gap > 0 ? "lead" : "pins"}]
          }
          dict set gaps ${name}_[dict get $sides $name] [expr {[dict get $sides $name] eq "lead" ? $gap : -$gap}]
        }
      }
      pair {
        dict set gaps ${west_name}_feed [expr {$target - [dict get $means $west_name]}]
        dict set gaps ${array_name}_root [expr {$target - [dict get $means $array_name]}]
      }
      groups {
        for {set index 0} {$index < $group_count} {incr index} {
          dict set gaps [first_stage $block $sram_name$index] \
            [expr {$target - $::env(CLOCK_GROUP_EARLY) - [dict get $means $sram_name${index}_registers]}]
        }
      }
      spread {
        break
      }
    }

    # Measure the delay of the buffers added in the last round
    dict for {stage gap} $last_gaps {
      set now [expr {[dict exists $gaps $stage] ? [dict get $gaps $stage] : [dict get $gaps ${west_name}_feed]}]
      set step [expr {$gap - $now}]
      if {$step > 1.0} {
        dict set steps $stage $step
      }
    }
    set padded {}
    dict for {stage gap} $gaps {
      set step [expr {[dict exists $steps $stage] ? [dict get $steps $stage] : $::env(CLOCK_DELAY_STEP)}]
      if {$gap > $step / ($phase eq "groups" ? 4.0 : 2.0)} {
        lappend padded $stage
      }
    }

    # The SRAM groups at the tap share the west branch's delay buffers while they can take
    # them, and the west root takes the rest alone
    if {$phase eq "pair" && [lsearch -exact $padded ${west_name}_feed] >= 0} {
      set latest_group -1e30
      foreach index $tap_groups {
        set latest_group [expr {max($latest_group, [dict get $means $sram_name${index}_registers])}]
      }
      set step [expr {[dict exists $steps ${west_name}_feed] ? [dict get $steps ${west_name}_feed] : $::env(CLOCK_DELAY_STEP)}]
      if {$latest_group + $step > $target + $step / 2.0} {
        set padded [lsearch -all -inline -not -exact $padded ${west_name}_feed]
        lappend padded ${west_name}_root
        dict set gaps ${west_name}_root [dict get $gaps ${west_name}_feed]
        dict set steps ${west_name}_root $step
      }
    }
    if {[llength $padded] == 0} {
      break
    }
    set last_gaps {}
    foreach stage $padded {
      pad_stage $block $pad_master $stage
      dict set last_gaps $stage [dict get $gaps $stage]
    }
    puts "Clock tree: a delay buffer ahead of [join $padded {, }]"
  }

  # Take up the rest by sizing: the register and SRAM stages of each group for the lead, the
  # last delay buffer of the earlier branch for the pair, and the first stage of each group's
  # run for the groups
  switch $phase {
    lead {
      for {set index 0} {$index < $group_count} {incr index} {
        set name $sram_name$index
        foreach stage [list ${name}_lead ${name}_pin_buffer] {
          lassign [trim_stage $block $stage $trim_sizes {set m [stage_arrivals $reference]
            expr {[dict get $m ${name}_registers] - [dict get $m ${name}_pins] - $lead}}] size miss
          puts [format "Clock tree: %s sized %s, %.1f ps from the lead" $stage $size $miss]
        }
      }
    }
    pair {
      set earlier [expr {[dict get $means $west_name] < [dict get $means $array_name] ? "west" : "array"}]
      set stage [expr {$earlier eq "west" ? [last_pad $block ${west_name}_root] : [last_pad $block ${array_name}_root]}]
      if {$stage eq "${west_name}_root"} {
        set stage [last_pad $block ${west_name}_feed]
      }
      if {[string match *_delay* $stage]} {
        lassign [trim_stage $block $stage $trim_sizes {set m [stage_arrivals $reference]
          expr {[dict get $m $west_name] - [dict get $m $array_name]}}] size miss
        puts [format "Clock tree: %s sized %s, the west and array branches %.1f ps apart" $stage $size $miss]
      }
    }
    spread {
      for {set index 0} {$index < $group_count} {incr index} {
        set name $sram_name$index
        set sizes {}
        foreach stage [list ${name}_lead ${name}_pin_buffer] {
          lappend sizes [lindex [trim_stage $block $stage $trim_sizes {set m [stage_arrivals $reference]
            expr {[dict get $m ${name}_registers] - [dict get $m ${name}_pins] - [allowed_lead $m $name]}}] 0]
        }
        set m [stage_arrivals $reference]
        puts [format "Clock tree: SRAM group %d stages sized %s, gate delay %.1f ps, registers %.1f ps before the latest pin, lead %.1f ps against %.1f ps allowed" \
          $index [join $sizes " and "] [expr {[dict get $m ${name}_pins] - [dict get $m ${name}_pins_gates]}] \
          [expr {[dict get $m latest] - [dict get $m ${name}_registers]}] \
          [expr {[dict get $m ${name}_registers] - [dict get $m ${name}_pins]}] [allowed_lead $m $name]]
      }
    }
    groups {
      for {set index 0} {$index < $group_count} {incr index} {
        set name $sram_name$index
        set stage [last_pad $block [first_stage $block $name]]
        lassign [trim_stage $block $stage $trim_sizes {set m [stage_arrivals $reference]
          expr {[dict get $m ${name}_registers] - max([dict get $m $west_name], [dict get $m $array_name]) + $::env(CLOCK_GROUP_EARLY)}}] size miss
        puts [format "Clock tree: %s sized %s, the registers of SRAM group %d %.1f ps from their aim ahead of the later branch" $stage $size $index $miss]
      }
    }
  }
}
estimate_parasitics -placement
report_arrivals [stage_arrivals $reference] $west_name $array_name $sram_name $group_count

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

# Keep the tree before repair, so that hold can be read there by class
write_db $::env(RESULTS_DIR)/4_cts_unrepaired.odb

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
