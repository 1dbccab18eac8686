# Spare cells

# Clusters of spare gates on a regular grid over the core, inputs tied low, for metal-only
# changes. They are placed and fixed on the rows before global placement, which moves every cell
# that is not fixed, so that the logic is placed around them.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set spare_kinds {INVx2 4 NAND2x1 4 NOR2x1 4 XOR2x1 2 AOI21x1 2 AOI22x1 2 AO22x1 2}
set spare_tie_gates 5
set spare_row_cells 5
set spare_columns $::env(SPARE_COLUMNS)
set spare_rows $::env(SPARE_ROWS)
set core [$block getCoreArea]

# Collect the spans taken by fixed cells, taps and macros, on each row
set rows [$block getRows]
set row_height [[lindex $rows 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set row_bottoms [lsort -integer -unique [lmap row $rows { [$row getBBox] yMin }]]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER FIXED}} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {max(0, ([$box yMin] - [lindex $row_bottoms 0]) / $row_height)}]
  set last [expr {([$box yMax] - 1 - [lindex $row_bottoms 0]) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend taken [expr {[lindex $row_bottoms 0] + $index * $row_height}] [list [$box xMin] [$box xMax]]
  }
}
proc row_taken {taken bottom} {
  if {![dict exists $taken $bottom]} {
    return {}
  }
  return [lsort -integer -index 0 [dict get $taken $bottom]]
}

# Find the free place nearest to x for a width in one row, on its sites, or "" if none
proc row_place {row spans x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set free {}
  set start [$box xMin]
  foreach span $spans {
    lassign $span low high
    if {$high <= [$box xMin] || $low >= [$box xMax]} {
      continue
    }
    if {$low > $start} {
      lappend free [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < [$box xMax]} {
    lappend free [list $start [$box xMax]]
  }
  set best ""
  set best_distance 1e30
  foreach gap $free {
    lassign $gap low high
    set low [expr {$origin + int(ceil(double($low - $origin) / $site)) * $site}]
    set high [expr {$origin + int(floor(double($high - $origin) / $site)) * $site}]
    if {$high - $low < $width} {
      continue
    }
    set want [expr {$x - $width / 2}]
    set want [expr {$origin + int(round(double($want - $origin) / $site)) * $site}]
    set at [expr {min(max($want, $low), $high - $width)}]
    set distance [expr {abs($at + $width / 2 - $x)}]
    if {$distance < $best_distance} {
      set best $at
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Place a group of cells side by side on the free row nearest to a point, and fix them
proc place_group {block taken cells x y} {
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set best_row ""
  set best_cost 1e30
  set by_distance {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend by_distance [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  foreach entry [lsort -integer -index 0 $by_distance] {
    lassign $entry dy row
    if {$dy >= $best_cost} {
      break
    }
    set box [$row getBBox]
    lassign [row_place $row [row_taken $taken [$box yMin]] $x $width] at dx
    if {$at ne "" && $dx + $dy < $best_cost} {
      set best_row $row
      set best_at $at
      set best_cost [expr {$dx + $dy}]
    }
  }
  if {$best_row eq ""} {
    error "no row has room for a spare group of width $width near ($x, $y)"
  }
  set box [$best_row getBBox]
  set at $best_at
  foreach inst $cells {
    $inst setOrient [$best_row getOrient]
    $inst setLocation $at [$box yMin]
    $inst setPlacementStatus FIRM
    incr at [[$inst getMaster] getWidth]
  }
  dict lappend taken [$box yMin] [list $best_at $at]
  return $taken
}

# Build each cluster at its grid point: a high tie, and gates whose inputs share a low tie a few at a time
set spares {}
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set cluster "spare_${column}_${row}"
    set x [expr {[$core xMin] + int(($column + 0.5) * [$core dx] / $spare_columns)}]
    set y [expr {[$core yMin] + int(($row + 0.5) * [$core dy] / $spare_rows)}]
    set cells [list [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] ${cluster}_tie_hi]]
    set gates 0
    foreach {kind count} $spare_kinds {
      for {set index 0} {$index < $count} {incr index} {
        if {$gates % $spare_tie_gates == 0} {
          set tie_name ${cluster}_tie_lo[expr {$gates / $spare_tie_gates}]
          set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] $tie_name]
          set tie_net [odb::dbNet_create $block ${tie_name}_net]
          [$tie findITerm L] connect $tie_net
          lappend cells $tie
        }
        set spare [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_L] ${cluster}_${kind}_$index]
        foreach iterm [$spare getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend cells $spare
        incr gates
      }
    }

    # Lay the cluster out a few cells to a row, on the rows nearest its point
    for {set first 0} {$first < [llength $cells]} {incr first $spare_row_cells} {
      set taken [place_group $block $taken [lrange $cells $first [expr {$first + $spare_row_cells - 1}]] $x $y]
    }
    foreach inst $cells {
      $inst setDoNotTouch 1
    }
    lappend spares {*}$cells
    lassign [[lindex $cells 0] getLocation] placed_x placed_y
    puts [format "Spare cells: cluster %s of %d cells at (%.1f, %.1f) um" $cluster [llength $cells] \
      [expr {$placed_x / $dbu}] [expr {$placed_y / $dbu}]]
  }
}
global_connect
puts "Spare cells: [llength $spares] cells in [expr {$spare_columns * $spare_rows}] clusters, fixed"
