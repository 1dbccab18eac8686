# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Snap to the placement site, so that rows meet the macro edges
set site [lindex [[lindex [$block getRows] 0] getSite] 0]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Find the macros by master, in index order
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [regexp -all -inline {\d+} [$inst getName]] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}
set banks [macros_of $block fakeram_256x64]
set buffers [macros_of $block fakeram7_128x64]
if {[llength $banks] != 12 || [llength $buffers] != 2} {
  error "expected 12 stripe buffer banks and 2 output buffers, found [llength $banks] and [llength $buffers]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]

# Divide the western 45% of the core between the ingest strip, four bank columns and two channels.
# Columns 2 and 3 stand back to back, so their pinless edges abut.
set ingest_width [expr {0.05 * $core_width}]
set stripe_east [expr {$core_x0 + 0.45 * $core_width}]
set channel_width [expr {($stripe_east - $core_x0 - $ingest_width - 4 * $bank_width) / 2}]
if {$channel_width < 6.0} {
  error "bank channels of [format %.1f $channel_width] um are too narrow: the core is too small"
}
set column_1 [snap [expr {$core_x0 + $ingest_width}] $core_x0 $site_width]
set column_2 [snap [expr {$column_1 + $bank_width + $channel_width}] $core_x0 $site_width]
set column_3 [expr {$column_2 + $bank_width}]
set column_4 [snap [expr {$column_3 + $bank_width + $channel_width}] $core_x0 $site_width]
set column_x [list $column_1 $column_2 $column_3 $column_4]

# Face channel A with columns 1 and 2 (ping half) and channel B with columns 3 and 4 (pong half).
# The pins sit on the macro's west edge, so MY turns them east.
set column_orient {MY R0 MY R0}
set stack_gap [expr {2 * $row_height}]
set stack_bottom [snap [expr {$core_y1 - 3 * $bank_height - 2 * $stack_gap}] $core_y0 $row_height]
for {set index 0} {$index < 12} {incr index} {
  set column [expr {$index / 3}]
  set level [expr {$index % 3}]
  set x [lindex $column_x $column]
  set y [expr {$stack_bottom + (2 - $level) * ($bank_height + $stack_gap)}]
  set bank [lindex $banks $index]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation [lindex $column_orient $column]
  $bank setPlacementStatus FIRM
}

# Stand the output buffers at the east edge, stacked about mid-height, pins facing the drain logic
set buffer_x [snap [expr {$core_x1 - $buffer_width}] $core_x0 $site_width]
set buffer_y [snap [expr {$core_y0 + $core_height / 2 - $buffer_height}] $core_y0 $row_height]
for {set index 0} {$index < 2} {incr index} {
  set buffer [lindex $buffers $index]
  set y [expr {$buffer_y + (1 - $index) * ($buffer_height + $stack_gap)}]
  place_macro -macro_name [$buffer getName] -location [list $buffer_x $y] -orientation R0
  $buffer setPlacementStatus FIRM
}

puts "Placed 12 banks in four columns with [format %.2f $channel_width] um channels, and 2 output buffers at x [format %.2f $buffer_x]"
