# Placed timing at the slow corner

foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set reports $::env(REPORT_DIR)

# Summarize setup slack, area and threshold mix
set block [ord::get_db_block]
set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr fast_cells
  }
}
set summary [open $reports/timing_summary.txt w]
puts $summary "corner slow (SS, 0.63 V, 100 C), placement parasitics"
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "standard_cells $cells"
puts $summary "slvt_cells $fast_cells ([format %.1f [expr {100.0 * $fast_cells / $cells}]]%)"
close $summary

# Write the worst paths, one an endpoint, and the slack of each clock pair
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/worst_paths.rpt
report_checks -path_delay max -group_path_count 2000 -format end > $reports/worst_endpoints.rpt
report_tns > $reports/tns.rpt
report_wns >> $reports/tns.rpt
report_design_area >> $reports/tns.rpt

# Group the 5,000 worst endpoints by their start and end registers, with bit and slice indices folded
proc register_group {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Z0-9]+$} $name {} name
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}
array set count {}
array set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  set key "[register_group [$path_end startpoint]] -> [register_group [$path_end endpoint]]"
  set slack [expr {[$path_end slack] * 1e12}]
  incr count($key)
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key) $slack
  }
}
set rows {}
foreach key [array names worst] {
  lappend rows [list $worst($key) $count($key) $key]
}
set groups [open $reports/late_path_groups.txt w]
puts $groups [format "%10s %9s  %s" "worst ps" endpoints "from -> to"]
foreach row [lrange [lsort -real -index 0 $rows] 0 39] {
  puts $groups [format "%10.1f %9d  %s" {*}$row]
}
close $groups
puts "Placed timing in $reports"
