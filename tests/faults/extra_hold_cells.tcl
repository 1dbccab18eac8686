# Deliberate fault: hold repair cells over the limit
#
# Plants a deliberate test fault in a copy of the build. Delay cells named as hold repair cells
# are put ahead of the existing ones until the final database holds 1,601, one more than the
# check allows.

set database [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/final/ilminster_lrc.odb"}]
set wanted 1601
read_db $database
set block [ord::get_db_block]

# Find the hold repair cells and their highest number
set cells {}
set highest 0
foreach inst [$block getInsts] {
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
    lappend cells $inst
    set highest [expr {max($highest, $number)}]
  }
}
if {![llength $cells]} {
  puts "fault: the database holds no hold repair cell"
  exit 1
}

# Put a delay cell ahead of existing ones, in turn, until the count is reached
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set added 0
for {set index 0} {[llength $cells] + $added < $wanted} {incr index} {
  set next [lindex $cells [expr {$index % [llength $cells]}]]
  set input [$next findITerm A]
  set source [$input getNet]
  set cell [odb::dbInst_create $block $master hold[incr highest]]
  set net [odb::dbNet_create $block fault_hold_net$highest]
  $input disconnect
  [$cell findITerm A] connect $source
  [$cell findITerm Y] connect $net
  $input connect $net
  $cell setLocation {*}[$next getLocation]
  $cell setPlacementStatus PLACED
  incr added
}
puts "fault: $added delay cells added ahead of hold repair cells, [expr {[llength $cells] + $added}] in all"
write_db $database
