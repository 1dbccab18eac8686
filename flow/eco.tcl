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

# Time the layout on its extracted wires
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
file mkdir $::env(REPORT_DIR)
extract $::env(REPORT_DIR)/before.spef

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

# Upsize each buffer over its limit, one drive step at a time, until it meets the limit with margin
set steps {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
set margin $::env(ECO_SLEW_MARGIN)
set resized {}
for {set round 0} {$round < [llength $steps]} {incr round} {
  set violators [slew_violators $margin]
  if {![llength $violators]} {
    break
  }
  foreach entry $violators {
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
    dict set resized $name 1
  }
}
puts "ECO: [dict size $resized] buffers resized"

# Legalize the resized cells alone, and route again every net on a cell that moved or changed
if {[dict size $resized]} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  remove_fillers
  foreach inst [$block getInsts] {
    if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
    if {[dict exists $resized $name] || ([dict exists $before $name] && [dict get $before $name] ne [$inst getLocation])} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  puts "ECO: routing [dict size $touched] nets again"
  global_route -start_incremental
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 0
  set markers [expr {[file exists $::env(REPORT_DIR)/eco_drc.rpt] ? [file size $::env(REPORT_DIR)/eco_drc.rpt] : 0}]
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement
}

# Confirm that nothing is left over the limit and that hold still holds
extract $::env(REPORT_DIR)/after.spef
set left [slew_violators 0.0]
foreach entry $left {
  puts [format "ECO: still over: %s %.1f ps against %.1f ps" {*}$entry]
}
set hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min]) * 1e12}]
set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
puts [format "ECO: setup %.1f ps at slow, hold %.1f ps" $setup $hold]
write_db $::env(ECO_DB)
if {![info exists markers]} {
  set markers 0
}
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
