# Power grid connections by rail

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
set out [open $::env(GRID_REPORT) w]
set rails {VDD VSS}

proc say {text} {
  global out
  puts $text
  puts $out $text
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Count wires and vias of each rail by layer and shape type
foreach rail $rails {
  set net [$block findNet $rail]
  set wires [dict create]
  set vias [dict create]
  set cuts [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[$box getTechVia] ne "NULL"} {
          set via [$box getTechVia]
          set bottom [[$via getBottomLayer] getName]
          set top [[$via getTopLayer] getName]
          set count [llength [lsearch -all -inline [lmap shape [$via getBoxes] {[[$shape getTechLayer] getType]}] CUT]]
        } else {
          set via [$box getBlockVia]
          set bottom [[$via getBottomLayer] getName]
          set top [[$via getTopLayer] getName]
          set params [$via getViaParams]
          set count [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
        }
        dict incr vias "$bottom-$top"
        dict incr cuts "$bottom-$top" $count
      } else {
        dict incr wires "[[$box getTechLayer] getName] [$box getWireShapeType]"
      }
    }
  }
  foreach key [lsort [dict keys $wires]] {
    say [format "%s wires %-14s %6d" $rail $key [dict get $wires $key]]
  }
  foreach key [lsort [dict keys $vias]] {
    say [format "%s vias  %-14s %6d (%d cuts)" $rail $key [dict get $vias $key] [dict get $cuts $key]]
  }
  foreach bterm [$net getBTerms] {
    set pins [dict create]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr pins [[$box getTechLayer] getName]
      }
    }
    foreach layer [lsort [dict keys $pins]] {
      say [format "%s pins  %-14s %6d" $rail $layer [dict get $pins $layer]]
    }
  }
}

# Tap cells on each rail
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $rails} {
      dict incr taps [[$iterm getNet] getName]
    }
  }
}
foreach rail $rails {
  say [format "%s taps  %6d" $rail [expr {[dict exists $taps $rail] ? [dict get $taps $rail] : 0}]]
}

# Macro supply pins: a pin stripe counts as connected when a via of its rail lands on it
set landings [dict create]
foreach rail $rails {
  set net [$block findNet $rail]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] ne "M4"} continue
      dict lappend landings $rail [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

say "macro pins: instance rail stripes connected first-connected-x last-connected-x (um from the macro's west edge), stripes with no via (um from its south edge)"
set totals [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getBBox]
  foreach rail $rails {
    set stripes 0
    set connected 0
    set xs {}
    set open {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ne $rail} continue
      foreach geometry [$iterm getGeometries] {
        set box [lindex $geometry 1]
        incr stripes
        set hit 0
        foreach via [expr {[dict exists $landings $rail] ? [dict get $landings $rail] : {}}] {
          lassign $via x0 y0 x1 y1
          if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]} {
            set hit 1
            lappend xs [expr {($x0 + $x1) / 2 - [$macro xMin]}]
          }
        }
        incr connected $hit
        if {!$hit} {
          lappend open [format %.3f [um [expr {[$box yMin] - [$macro yMin]}]]]
        }
      }
    }
    set xs [lsort -integer -unique $xs]
    set first [expr {[llength $xs] ? [um [lindex $xs 0]] : -1}]
    set last [expr {[llength $xs] ? [um [lindex $xs end]] : -1}]
    say [format "macro %-55s %s %3d %3d %6.2f %6.2f (%d via columns) open at y %s" [$inst getName] $rail $stripes $connected $first $last [llength $xs] [lsort -real $open]]
    dict incr totals "$rail stripes" $stripes
    dict incr totals "$rail connected" $connected
  }
}
foreach rail $rails {
  say [format "%s macro pin stripes %d, connected %d" $rail [dict get $totals "$rail stripes"] [dict get $totals "$rail connected"]]
}
close $out
