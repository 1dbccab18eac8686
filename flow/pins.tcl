# Pin placement from the pin table

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Read the table: pin, layer, centre x and y in microns, edge
set table [open $::env(PIN_TABLE)]
set places {}
foreach line [split [read $table] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
    continue
  }
  lassign [split $line ,] pin layer x y edge
  dict set places $pin [list $layer $x $y]
}
close $table

# Check that every signal port has a place, and every place a port
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set unplaced {}
foreach port $ports {
  if {![dict exists $places $port]} {
    lappend unplaced $port
  }
}
set unknown {}
foreach pin [dict keys $places] {
  if {$pin ni $ports} {
    lappend unknown $pin
  }
}
if {[llength $unplaced] || [llength $unknown]} {
  error "pin table and ports differ: ports without a place [lrange $unplaced 0 4], places without a port [lrange $unknown 0 4]"
}

# Collect the ports of each interface by name
proc ports_matching {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
set clocks [ports_matching $block {^(core|ctrl)_clk$}]
set resets [ports_matching $block {^(core|ctrl)_rst_n$}]
set lite [ports_matching $block {^(s_axil_|irq$)}]
set scan [ports_matching $block {^scan_}]
set stream_in [ports_matching $block {^s_axis_}]
set stream_out [ports_matching $block {^m_axis_}]

# Keep each interface's stretch of edge in the database, so that a later pin placement keeps the
# interfaces where they are. The regions are those that placed the pins of release 1.0, and its
# database holds them too.
set south_end [expr {0.25 * $die_width}]

# Clocks at the southwest corner, then resets, AXI4-Lite and scan along the south edge
set_io_pin_constraint -pin_names $clocks -region bottom:2.0-4.0 -group -order
set_io_pin_constraint -pin_names $resets -region bottom:4.0-6.0 -group -order
set_io_pin_constraint -pin_names $lite -region bottom:6.0-[format %.2f [expr {0.75 * $south_end}]] -group -order
set_io_pin_constraint -pin_names $scan -region bottom:[format %.2f [expr {0.75 * $south_end}]]-[format %.2f $south_end] -group -order

# Stream in at the middle of the west edge, stream out on the east edge south of the output buffers
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names $stream_in -region left:[format %.2f [expr {$middle - 15}]]-[format %.2f [expr {$middle + 15}]] -group -order
set buffer_height [expr {[[[ord::get_db] findMaster fakeram7_128x64] getHeight] / double($dbu)}]
set buffer_south [expr {$middle - $buffer_height}]
set stream_out_low [expr {max(4.0, $buffer_south - 30)}]
set_io_pin_constraint -pin_names $stream_out -region right:[format %.2f $stream_out_low]-[format %.2f [expr {$buffer_south - 2}]] -group -order

# Place each pin at its centre in the table
dict for {pin place} $places {
  lassign $place layer x y
  place_pin -pin_name $pin -layer $layer -location [list $x $y]
}
puts "Placed [dict size $places] pins from [file tail $::env(PIN_TABLE)]"
