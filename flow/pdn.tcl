# Power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails, M5 and M6 straps, M7 straps from M6 to the mesh, and an M8 and M9 mesh
# that forms the block's supply pins. The M8 and M9 stripes alternate VSS and VDD every 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Centre each M5 and M7 pair on an M9 stripe and each M6 pair on an M8 stripe, so that every rail
# meets its own mesh stripe through a straight via stack and both rails see the same strap lengths.
# The M7 straps were once 10.8 um apart per rail with the M6 pairs off the M8 centres, and the
# current of every M6 strap then ran up to 5.4 um along a thin M7 strap, farther on VSS than on VDD.
set mesh_offset 2.0
set mesh_pitch 5.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $mesh_pitch -offset [expr {$mesh_offset - 0.096}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $mesh_pitch -offset [expr {$mesh_offset - 0.192}]
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch $mesh_pitch -offset [expr {$mesh_offset - 0.192}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch [expr {2 * $mesh_pitch}] -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch [expr {2 * $mesh_pitch}] -offset $mesh_offset

# Add M5 straps between the regular ones in each channel between SRAM columns. A channel's rows
# reach only one regular pair, and its hold buffers and SRAM clock buffers draw the most current.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_x0 [expr {[[$block getCoreArea] xMin] / $dbu}]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend edges [list [expr {[[$inst getBBox] xMin] / $dbu}] [expr {[[$inst getBBox] xMax] / $dbu}]]
  }
}
set edges [lsort -real -index 0 [lsort -unique $edges]]
set strap_pitch $mesh_pitch
set channel_offset [expr {$mesh_offset - 0.096 + $strap_pitch / 2}]
for {set index 1} {$index < [llength $edges]} {incr index} {
  set west [lindex $edges [expr {$index - 1}] 1]
  set east [lindex $edges $index 0]
  if {$east - $west < 2 || $east - $west > 30} {
    continue
  }
  set first [expr {$core_x0 + $channel_offset + ceil(($west - $core_x0 - $channel_offset) / $strap_pitch) * $strap_pitch}]
  set count [expr {int(floor(($east - $first) / $strap_pitch)) + 1}]
  if {$count < 1} {
    continue
  }
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr {$first - $core_x0}] -number_of_straps $count
  puts [format "Power grid: %d M5 strap pairs added in the channel from %.2f to %.2f um" $count $west $east]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the vias above M6, whose default arrays break the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids: M5 straps across each macro reach its M4 supply pins, the last pair clear of the east edge.
# Each SRAM draws 6 to 9 mA through its own stripes, so the pairs are 1.35 um apart.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.9
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
