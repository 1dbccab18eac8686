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
set drawn {}
set file [open $::env(METAL_OUT)/changes.txt]
while {[gets $file line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] class name
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend nets $net
    if {$class ne "tapped"} {
      lappend drawn $net
    }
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

# Frame the used spares and the pins of new and rerouted nets with the south edge. Tapped
# nets are left out of the frame, because their old wires may run far.
set x0 1e9
set y0 0
set x1 -1e9
set y1 -1e9
set boxes {}
foreach inst $spares {
  lappend boxes [$inst getBBox]
}
foreach net $drawn {
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
}
foreach box $boxes {
  set x0 [expr {min($x0, [$box xMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {4 * $dbu}]
set area [list [expr {($x0 - $margin) / $dbu}] [expr {$y0 / $dbu}] [expr {($x1 + 3 * $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]]

# Count the used spares by cluster
set clusters {}
foreach inst $spares {
  regexp {^spare_(\d+_\d+)_} [$inst getName] -> cluster
  dict lappend clusters $cluster $inst
}

# Draw cells dimmed, the changed nets and the used spares highlighted
proc draw {} {
  global nets spares area clusters
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach net $nets {
    gui::highlight_net [$net getName] 1
  }
  foreach inst $spares {
    gui::highlight_inst [$inst getName] 0
  }
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  dict for {cluster insts} $clusters {
    set top 0
    set right 0
    foreach inst $insts {
      set top [expr {max($top, [[$inst getBBox] yMax])}]
      set right [expr {max($right, [[$inst getBBox] xMax])}]
    }
    gui::add_label [expr {$right / $dbu + 0.5}] [expr {$top / $dbu + 0.5}] "cluster $cluster: [llength $insts] spares used" "bottom left" white 12
  }
  save_image -area $area -width 1600 $::env(IMAGE)
}

gui::show draw false
puts "Wrote $::env(IMAGE)"
