# Floorplan targets on a placed design

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(STAGE_DEF)

set failures 0
proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

# Read the flow's settings
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# Routing layers: signals on M2 to M7, supplies above. Signal wires on M1 broke the deck's
# via rules beside the cells' own M1.
check "signal layers" [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] \
  "[setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
      } elseif {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check "signal pin layers" [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above M7"
check "supply pins" [expr {[lsort [dict keys $supply_layers]] eq {M8 M9}}] "supply pins on [lsort [dict keys $supply_layers]]"

# Outline: release 1.0's die and core, 1.3 wide to 1 high
proc box_in_dbu {microns} {
  global dbu
  return [lmap value $microns { expr {round($value * $dbu)} }]
}
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
check "die" [expr {$die_box eq [box_in_dbu [setting DIE_AREA]]}] \
  "[lmap value $die_box { expr {$value / $dbu} }] um, DIE_AREA [setting DIE_AREA]"
check "core" [expr {$core_box eq [box_in_dbu [setting CORE_AREA]]}] \
  "[lmap value $core_box { expr {$value / $dbu} }] um, CORE_AREA [setting CORE_AREA]"
set aspect [expr {$core_width / $core_height}]
check "core aspect" [expr {abs($aspect - 1.3) < 0.02}] "[format %.1f $core_width] x [format %.1f $core_height] um, [format %.3f $aspect] to 1"

# Placed utilization: cells, taps and macros over the core, with room left for the tree and hold repair
set cell_area 0.0
set macro_area 0.0
set macros {}
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* [$master getName]]} {
    incr flops
  } elseif {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
lassign [expr {[info exists ::env(FLOORPLAN_UTILIZATION)] ? $::env(FLOORPLAN_UTILIZATION) : "61 70"}] low high
check "placed utilization" [expr {$utilization >= $low && $utilization <= $high}] \
  "[format %.1f $utilization]% (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2), target $low to $high%"

# Scan: every flop is a scan flop
check "scan flops" [expr {[llength $plain_flops] == 0 && $flops > 0}] "$flops scan flops, [llength $plain_flops] without scan"

# Macros: four columns of three banks in the western 45%, pins facing the channels
proc box_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set columns {}
set buffers {}
set loose {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose [$inst getName]
  }
  lassign [box_of $inst] x0 y0 x1 y1
  if {$master eq "fakeram_256x64"} {
    dict lappend columns [format %.3f $x0] $inst
  } else {
    lappend buffers $inst
  }
}
check "macros fixed" [expr {[llength $loose] == 0}] "[llength $macros] macros, [llength $loose] not fixed"
set column_edges [lsort -real [dict keys $columns]]
check "bank columns" [expr {[llength $column_edges] == 4}] "[llength $column_edges] columns"
set expected {MY R0 MY R0}
set column_boxes {}
foreach edge $column_edges orient $expected number {1 2 3 4} {
  if {$edge eq ""} break
  set banks [dict get $columns $edge]
  set orients [lsort -unique [lmap bank $banks { $bank getOrient }]]
  check "column $number" [expr {[llength $banks] == 3 && $orients eq $orient}] \
    "[llength $banks] banks at x [format %.2f $edge], orientation $orients, expected 3 in $orient"
  set boxes [lmap bank $banks { box_of $bank }]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  lappend column_boxes [list $edge $y0 $x1 $y1]
}
if {[llength $column_boxes] == 4} {
  lassign $column_boxes first second third fourth
  set channel_a [expr {[lindex $second 0] - [lindex $first 2]}]
  set channel_b [expr {[lindex $fourth 0] - [lindex $third 2]}]
  set back_gap [expr {[lindex $third 0] - [lindex $second 2]}]
  check "channels" [expr {$channel_a >= 6.0 && $channel_b >= 6.0 && abs($back_gap) < 0.01}] \
    "A [format %.2f $channel_a] um, B [format %.2f $channel_b] um, columns 2 and 3 [format %.3f $back_gap] um apart"
  set stripe_share [expr {([lindex $fourth 2] - $core_x0) / $core_width}]
  check "stripe buffer share" [expr {$stripe_share <= 0.45}] "east edge of the banks at [format %.1f [expr {100 * $stripe_share}]]% of the core width"
  set north_gap [expr {$core_y1 - [lindex $first 3]}]
  check "stripe buffer north" [expr {$north_gap < 0.3}] "[format %.2f $north_gap] um below the core's north edge"
}

# Output buffers at the east edge, pins facing west to the drain logic
check "output buffers" [expr {[llength $buffers] == 2}] "[llength $buffers] output buffers"
foreach buffer $buffers {
  lassign [box_of $buffer] x0 y0 x1 y1
  check "output buffer [$buffer getName]" [expr {[$buffer getOrient] eq "R0" && abs($x1 - $core_x1) < 0.1}] \
    "orientation [$buffer getOrient], east edge [format %.2f [expr {$core_x1 - $x1}]] um from the core's"
}

# Keep-outs: no cell inside a macro's halo
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [box_of $inst] cx0 cy0 cx1 cy1
  foreach macro $macros {
    lassign [box_of $macro] mx0 my0 mx1 my1
    if {$cx1 > $mx0 - $halo_x + 0.001 && $cx0 < $mx1 + $halo_x - 0.001 && $cy1 > $my0 - $halo_y + 0.001 && $cy0 < $my1 + $halo_y - 0.001} {
      incr intruders
      if {$intruders <= 5} {
        puts "      [$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}
check "macro halos" [expr {$intruders == 0}] "$intruders cells within $halo_x x $halo_y um of a macro"

# Pin sides by interface
proc pin_side {bterm} {
  global dbu die_width die_height
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x < 0.5} { return [list west $x $y] }
  if {$x > $die_width - 0.5} { return [list east $x $y] }
  if {$y < 0.5} { return [list south $x $y] }
  if {$y > $die_height - 0.5} { return [list north $x $y] }
  return [list inside $x $y]
}
set rules [list \
  {^(core|ctrl)_clk$} south 0.0 0.05 clocks \
  {^(core|ctrl)_rst_n$} south 0.0 0.25 resets \
  {^(s_axil_|irq$)} south 0.0 0.25 {AXI4-Lite} \
  {^scan_} south 0.0 0.25 scan \
  {^s_axis_} west 0.0 1.0 {stream in} \
  {^m_axis_} east 0.0 1.0 {stream out}]
foreach {pattern side low high label} $rules {
  set total 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![regexp $pattern [$bterm getName]]} continue
    incr total
    lassign [pin_side $bterm] found x y
    set along [expr {$side in {south north} ? $x / $die_width : $y / $die_height}]
    if {$found ne $side || $along < $low || $along > $high} {
      lappend wrong "[$bterm getName] ($found, [format %.1f $x] [format %.1f $y])"
    }
  }
  check "$label pins" [expr {$total > 0 && [llength $wrong] == 0}] \
    "$total on the $side edge between [expr {int(100 * $low)}]% and [expr {int(100 * $high)}]%[expr {[llength $wrong] ? ", misplaced: [lrange $wrong 0 4]" : ""}]"
}

# Pins at release 1.0's places: layer and centre of every signal pin as in the pin table
set table_path [string map [list {$(PROJECT_DIR)} .] [setting PIN_TABLE]]
set table [open $table_path]
set places {}
foreach line [split [read $table] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
    continue
  }
  lassign [split $line ,] pin layer x y edge
  dict set places $pin [list $layer {*}[box_in_dbu [list $x $y]] $edge]
}
close $table
set moved {}
set extra {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $places $name]} {
    lappend extra $name
    continue
  }
  lassign [dict get $places $name] layer x y edge
  dict unset places $name
  set bpins [$bterm getBPins]
  set boxes [expr {[llength $bpins] == 1 ? [[lindex $bpins 0] getBoxes] : {}}]
  if {[llength $boxes] != 1} {
    lappend moved "$name ([llength $boxes] shapes)"
    continue
  }
  set box [lindex $boxes 0]
  set found_layer [[$box getTechLayer] getName]
  set found_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set found_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set found_edge [lindex [pin_side $bterm] 0]
  if {$found_layer ne $layer || $found_x != $x || $found_y != $y || $found_edge ne $edge} {
    lappend moved "$name ($found_layer [expr {$found_x / $dbu}] [expr {$found_y / $dbu}] $found_edge)"
  }
}
set missing [dict keys $places]
check "pins as in [file tail $table_path]" [expr {[llength $moved] + [llength $extra] + [llength $missing] == 0}] \
  "[llength $moved] moved[expr {[llength $moved] ? " [lrange $moved 0 4]" : ""}], [llength $extra] not in the table, [llength $missing] missing"

if {$failures} {
  puts "Floorplan check failed: $failures targets missed"
  exit 1
}
puts "Floorplan check passed"
