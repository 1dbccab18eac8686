# Picture of the new wiring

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

# Find the changed nets and the spare gates that drive them
set nets {}
set file [open $::env(METAL_OUT)/changes.txt]
while {[gets $file line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] class name
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
close $file

set spares {}
foreach net $nets {
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match spare_* $name] && ![string match *_tie_* $name] && [[$iterm getMTerm] getName] eq "Y"} {
      lappend spares [$iterm getInst]
    }
  }
}
puts "Picture: [llength $nets] changed nets, [llength $spares] spare gates used"

# Frame the changed nets' cells and pins with the south edge
set x0 1e9
set y0 0
set x1 -1e9
set y1 -1e9
foreach net $nets {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [expr {3 * $dbu}]
set area [list [expr {($x0 - $margin) / $dbu}] [expr {$y0 / $dbu}] [expr {($x1 + 4 * $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]]

# Draw cells dimmed, the changed nets and the used spares highlighted
proc draw {} {
  global nets spares area
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach net $nets {
    gui::highlight_net [$net getName] 1
  }
  foreach inst $spares {
    gui::highlight_inst [$inst getName] 0
    set box [$inst getBBox]
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    gui::add_label [expr {[$box xMax] / $dbu + 0.2}] [expr {[$box yMax] / $dbu + 0.2}] [$inst getName] "bottom left" white 9
  }
  save_image -area $area -width 1600 $::env(IMAGE)
}

gui::show draw false
puts "Wrote $::env(IMAGE)"
