# Engineering change on the routed layout

set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# Hold the SRAM inputs to the larger hold uncertainty of the tree stage, for the typical-only SRAM views
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter is_memory] -filter is_clock]
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_clock_pins

# Time the layout on its extracted wires
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
file mkdir $::env(REPORT_DIR)
extract $::env(REPORT_DIR)/before.spef

# Count the hold repair cells, buffers and delay cells apart
proc hold_cells {block} {
  set counts {buffers 0 delay 0}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      dict incr counts [expr {[string match HB* [[$inst getMaster] getName]] ? "delay" : "buffers"}]
    }
  }
  return $counts
}
proc report_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "ECO: %s: setup %.1f ps, hold %.1f ps at %s" $label \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}] $corner]
  }
}
report_slack "routed"
puts "ECO: hold repair cells of the routed layout: [hold_cells $block]"

# Find the drivers over their slew limit, less a margin for the difference to sign-off's extraction
proc slew_violators {margin} {
  set report $::env(REPORT_DIR)/slew.rpt
  set_max_transition [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $margin)}] [current_design]
  report_check_types -max_slew -violators > $report
  set drivers {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)/Y\s+([0-9.]+)\s+([0-9.]+)\s+-} $line -> name limit slew]} {
      lappend drivers [list [string map {\\ {}} $name] $slew $limit]
    }
  }
  close $handle
  return $drivers
}

# Upsize each buffer over its limit by one drive step, and return the names of those changed
proc upsize_slow_buffers {block margin} {
  set steps {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
  set resized {}
  foreach entry [slew_violators $margin] {
    lassign $entry name slew limit
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> size threshold]} {
      puts [format "ECO: %s (%s) has a slew of %.1f ps against %.1f ps, and is no buffer" $name $master $slew $limit]
      continue
    }
    set index [lsearch $steps $size]
    if {$index < 0 || $index == [llength $steps] - 1} {
      puts [format "ECO: %s (%s) has a slew of %.1f ps against %.1f ps, and is at its largest" $name $master $slew $limit]
      continue
    }
    set bigger [lindex $steps [expr {$index + 1}]]_$threshold
    puts [format "ECO: %s from %s to %s, slew %.1f ps against %.1f ps" $name $master $bigger $slew $limit]
    replace_cell $inst $bigger
    lappend resized $name
  }
  return $resized
}

# Record each cell's place and master, to find what an edit changed
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

# Legalize the new and changed cells alone, fill the gaps again, and route again every net on
# a cell that is new, moved or changed
proc place_and_route {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    set name [$inst getName]
    if {[dict exists $changed $name] || [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  puts "ECO: [dict size $changed] cells new or changed, routing [dict size $touched] nets again"
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 0
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement
  return [expr {[file exists $::env(REPORT_DIR)/eco_drc.rpt] ? [file size $::env(REPORT_DIR)/eco_drc.rpt] : 0}]
}

# Spread of the core clock's pins at the slow corner: registers, clock gates and SRAMs
proc clock_spread {} {
  set pins [concat [all_registers -clock [get_clocks core_clk] -clock_pins] \
    [get_pins -of_objects [get_cells -hierarchical -filter {ref_name =~ ICG*}] -filter {direction == input && is_clock}] \
    [get_pins -of_objects [get_cells -hierarchical -filter is_memory] -filter is_clock]]
  set latest -1e30
  set earliest 1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  return [expr {$latest - $earliest}]
}

# Size the clock stage's delay buffers again on the extracted wires. The stage balances the
# branches on placement estimates, which put the array trunk about 15 ps later than its wires
# do, so the west branch and the SRAM groups at the tap end up the latest pins of the tree.
remove_fillers
set before [cell_states $block]
set spread [clock_spread]
puts [format "ECO: clock spread %.1f ps at slow on the routed wires" $spread]
foreach round {1 2} {
  foreach inst [lsort [get_cells $::env(ECO_CLOCK_PADS)]] {
    set name [get_full_name $inst]
    set best [list [get_property $inst ref_name] $spread]
    foreach size $::env(ECO_CLOCK_TRIM_BUFFERS) {
      replace_cell $inst $size
      set measured [clock_spread]
      if {$measured < [lindex $best 1] - 0.2} {
        set best [list $size $measured]
      }
    }
    replace_cell $inst [lindex $best 0]
    if {[lindex $best 1] < $spread} {
      puts [format "ECO: %s sized %s, clock spread %.1f ps" $name [lindex $best 0] [lindex $best 1]]
      set spread [lindex $best 1]
    }
  }
}

# Repair hold at both corners on the extracted wires, in the room that the fillers leave, under
# the slew limit with its margin. The kit's delay cells are allowed for this repair alone, so
# that a pin that needs a long delay takes one cell, not a chain of buffers. The clocks and their
# crossings carry the hold margin as added uncertainty while the repair aims at zero, so that no
# end that meets the margin is padded, and the SRAM clock pins keep their own hold uncertainty.
# A delay cell must leave setup its margin, because the stream inputs' hold and setup share one
# path, and one delay cell took 44 ps of it.
proc set_hold_uncertainty {uncertainty} {
  foreach launch [all_clocks] {
    set_clock_uncertainty -hold $uncertainty $launch
    foreach capture [all_clocks] {
      if {$capture ne $launch} {
        set_clock_uncertainty -hold $uncertainty -from $launch -to $capture
      }
    }
  }
}
proc worst_hold {} {
  set worst 1e30
  foreach corner {slow fast} {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12)}]
  }
  return $worst
}

# Repair again where the new wires take an end back under the margin, in up to three rounds
for {set round 1} {$round <= 3} {incr round} {
  set_hold_uncertainty [expr {$::env(CLOCK_HOLD_UNCERTAINTY) + $::env(ECO_HOLD_MARGIN)}]
  if {$round > 1} {
    set worst [worst_hold]
    puts [format "ECO: round %d: hold %.1f ps against the margin on the new wires" $round $worst]
    if {$worst >= -0.001} {
      set_hold_uncertainty $::env(CLOCK_HOLD_UNCERTAINTY)
      break
    }
    remove_fillers
    set before [cell_states $block]
  }
  global_route -start_incremental
  set_max_transition [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN))}] [current_design]
  unset_dont_use [get_lib_cells $::env(ECO_HOLD_CELLS)]
  repair_timing -hold -hold_margin -0.001 -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  set_hold_uncertainty $::env(CLOCK_HOLD_UNCERTAINTY)
  set_dont_use [get_lib_cells $::env(ECO_HOLD_CELLS)]
  set resized [upsize_slow_buffers $block $::env(ECO_SLEW_MARGIN)]
  puts "ECO: [llength $resized] buffers upsized for slew"
  puts "ECO: hold repair cells after round $round: [hold_cells $block]"
  set markers [place_and_route $block $before]
  extract $::env(REPORT_DIR)/after.spef
}

# Upsize again the buffers that the new wires left over their limit
for {set round 0} {$round < 3} {incr round} {
  set before [cell_states $block]
  global_route -start_incremental
  set resized [upsize_slow_buffers $block $::env(ECO_SLEW_MARGIN)]
  if {![llength $resized]} {
    global_route -end_incremental
    break
  }
  remove_fillers
  set markers [place_and_route $block $before]
  extract $::env(REPORT_DIR)/after.spef
}

# Report the result on the final wires
report_slack "changed"
foreach corner {slow fast} {
  report_checks -scene $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} > $::env(REPORT_DIR)/setup_$corner.rpt
  report_checks -scene $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} > $::env(REPORT_DIR)/hold_$corner.rpt
}
set left [slew_violators 0.0]
foreach entry $left {
  puts [format "ECO: still over: %s %.1f ps against %.1f ps" {*}$entry]
}
set hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min]) * 1e12}]
set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
puts [format "ECO: setup %.1f ps at slow, hold %.1f ps" $setup $hold]
puts "ECO: hold repair cells: [hold_cells $block]"
puts "ECO: router markers $markers"
write_db $::env(ECO_DB)
if {$markers} {
  puts "ECO: the router left markers in $::env(REPORT_DIR)/eco_drc.rpt"
}
if {$setup < 0} {
  puts "ECO: setup misses at slow"
}
if {[llength $left] || $hold < 0 || $setup < 0 || $markers} {
  puts "ECO: FAIL"
  exit 1
}
