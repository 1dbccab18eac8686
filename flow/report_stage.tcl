# Stage timing at both corners

set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(STAGE_DB)

# Time the ports from the built tree, as the constraints do once it stands
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Take parasitics from placement, global routes or extraction
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global {
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(REPORT_DIR)/$::env(STAGE).spef
    read_spef $::env(REPORT_DIR)/$::env(STAGE).spef
  }
}
set reports $::env(REPORT_DIR)
file mkdir $reports

# Count cells, area and thresholds
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set fast_cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} {
    incr fast_cells
  }
}

# Summarize slack at each corner
set summary [open $reports/timing_summary.txt w]
puts $summary "stage $::env(STAGE), $::env(PARASITICS) parasitics, propagated clocks"
foreach corner {slow fast} {
  foreach {kind side} {setup max hold min} {
    set scene [sta::find_scene $corner]
    set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    puts $summary [format "%s_%s_wns_ps %.1f" $kind $corner $worst]
    puts $summary [format "%s_%s_tns_ps %.1f" $kind $corner $total]
  }
}
puts $summary "standard_cells $cells"
puts $summary [format "standard_cell_area_um2 %.0f" $area]
puts $summary [format "slvt_cells %d (%.1f%%)" $fast_cells [expr {100.0 * $fast_cells / $cells}]]
close $summary

# Write the worst paths of each corner
foreach corner {slow fast} {
  report_checks -scene $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/setup_$corner.rpt
  report_checks -scene $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
puts [read [open $reports/timing_summary.txt]]

# Stop the flow where setup misses by more than the stage allows
if {[info exists ::env(MIN_SETUP_SLACK)]} {
  set worst [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
  if {$worst < $::env(MIN_SETUP_SLACK)} {
    puts "Setup slack of [format %.1f $worst] ps is below the $::env(MIN_SETUP_SLACK) ps that the stage allows"
    exit 1
  }
}
