# Clock tree and power grid pictures

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(STAGE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set width $::env(PICTURE_WIDTH)
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set grid_layers {M5 M6 M7 M8 M9}

# Frame the die with room for a legend to the east
proc frame {} {
  global die_width die_height
  return [list -2 -2 [expr {$die_width * 1.5}] [expr {$die_height + 2}]]
}

proc legend {row text colour} {
  global die_width die_height
  set y [expr {$die_height - 8 - 9 * $row}]
  gui::add_label [expr {$die_width + 6}] $y $text "left center" $colour 10
}

proc hide_everything_but {layers} {
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    set visible [expr {[$layer getName] in $layers}]
    gui::set_display_controls "Layers/[$layer getName]" visible $visible
  }
}

# Clock tree: every clock net and the buffers and gates that drive them, over dim cells
proc draw_clock {} {
  global block signal_layers width
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  hide_everything_but $signal_layers
  foreach layer $signal_layers {
    gui::set_display_controls "Layers/$layer" color "#40c0ff"
  }

  set nets 0
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr nets
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  foreach name [dict keys $drivers] {
    gui::highlight_inst $name 1
  }
  puts "Clock tree: $nets nets, [dict size $drivers] buffers and gates"

  legend 0 "clock nets ($nets)" "#40c0ff"
  legend 1 "buffers and gates ([dict size $drivers])" "yellow"
  legend 2 "clock ports at the southwest" "white"
  save_image -area [frame] -width $width $::env(IMAGE)
}

# Power grid: straps and mesh by layer, with the macros outlined
proc draw_grid {} {
  global block grid_layers width
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  hide_everything_but $grid_layers
  # Draw the upper mesh translucent, so that the straps below it show
  set colours {M5 "#4080ff" M6 "#209020" M7 "#d0d0d0" M8 "#ff902070" M9 "#ff306070"}
  set row 0
  foreach layer $grid_layers {
    set colour [dict get $colours $layer]
    gui::set_display_controls "Layers/$layer" color $colour
    set shapes 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            incr shapes
          }
        }
      }
    }
    puts "Power grid: $shapes shapes on $layer"
    if {$shapes > 0} {
      legend $row "$layer, $shapes shapes" [string range $colour 0 6]
      incr row
    }
  }
  legend $row "VDD and VSS, macros outlined" "white"
  save_image -area [frame] -width $width $::env(IMAGE)
}

gui::show "draw_$::env(PICTURE)" false
puts "Wrote $::env(IMAGE)"
