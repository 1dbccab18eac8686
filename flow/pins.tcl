# Pin placement by interface and edge

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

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

# Enter both clocks at the southwest corner, where the clock spine ends
set south_end [expr {0.25 * $die_width}]
set_io_pin_constraint -pin_names $clocks -region bottom:2.0-4.0 -group -order

# Line up resets, AXI4-Lite and scan along the western end of the south edge
set_io_pin_constraint -pin_names $resets -region bottom:4.0-6.0 -group -order
set_io_pin_constraint -pin_names $lite -region bottom:6.0-[format %.2f [expr {0.75 * $south_end}]] -group -order
set_io_pin_constraint -pin_names $scan -region bottom:[format %.2f [expr {0.75 * $south_end}]]-[format %.2f $south_end] -group -order

# Bring the stream in at the middle of the west edge, beside the ingest strip
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names $stream_in -region left:[format %.2f [expr {$middle - 15}]]-[format %.2f [expr {$middle + 15}]] -group -order

# Take the stream out on the east edge just south of the two output buffers, which stand about mid-height
set buffer_height [expr {[[[ord::get_db] findMaster fakeram7_128x64] getHeight] / double($dbu)}]
set buffer_south [expr {$middle - $buffer_height}]
set stream_out_low [expr {max(4.0, $buffer_south - 30)}]
set_io_pin_constraint -pin_names $stream_out -region right:[format %.2f $stream_out_low]-[format %.2f [expr {$buffer_south - 2}]] -group -order

# Put side pins on M4 and south pins on M5, clear of the M1 to M3 pin access
place_pins -hor_layers M4 -ver_layers M5
puts "Placed [llength [$block getBTerms]] pins"
