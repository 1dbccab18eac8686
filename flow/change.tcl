# Functional change on the routed layout

set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(STAGE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
file mkdir $::env(REPORT_DIR)
set record [open $::env(REPORT_DIR)/change.txt w]
puts $record "# Written by flow/change.tcl"

proc note {text} {
  puts "CHANGE: $text"
  puts $::record $text
  flush $::record
}

# Read the patch: new cells with their pins, new registers, and the endpoints that take new logic
source $::env(CHANGE_PATCH)
note "patch: [llength $patch_cells] cells, [llength $patch_registers] registers, [llength $patch_endpoints] endpoints"

# Keep the start's cells and places, to count what moved, changed size or went
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Name new logic after its unit, apart from the start's names
proc new_name {name} {
  if {[regexp {^(u_[a-z_]+)\.(.*)$} $name -> unit rest]} {
    return "$unit.change$rest"
  }
  return "change$name"
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

# Find or make the layout's net for a patch reference
set tie_nets {}
proc patch_net {reference unit} {
  global block db tie_nets
  lassign $reference kind first second
  switch -- $kind {
    net {
      set name [new_name $first]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    start {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        error "the start has no net $first"
      }
      return $net
    }
    cell {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        error "the start has no cell $first"
      }
      set net [[$inst findITerm $second] getNet]
      if {$net eq "NULL"} {
        error "$first/$second has no net"
      }
      return $net
    }
    port {
      set net [[$block findBTerm $first] getNet]
      if {$net eq "NULL"} {
        error "port $first has no net"
      }

      # Load the port's input buffer rather than the port
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        set net [[$buffer findITerm Y] getNet]
      }
      return $net
    }
    const {
      set key "$unit/$first"
      if {![dict exists $tie_nets $key]} {
        set master [expr {$first eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
        set pin [expr {$first eq "1" ? "H" : "L"}]
        set prefix [expr {$unit eq "" ? "" : "$unit."}]
        set tie [odb::dbInst_create $block [$db findMaster $master] "${prefix}change_tie_$first"]
        set net [odb::dbNet_create $block "${prefix}change_tie_${first}_net"]
        [$tie findITerm $pin] connect $net
        dict set tie_nets $key $net
        lappend ::new_cells $tie
      }
      return [dict get $tie_nets $key]
    }
  }
  error "patch reference not understood: $reference"
}

# Collect the combinational cells behind a net in the start, up to registers, macros, clock gates and ports
proc fanin_cells {net cells} {
  upvar $cells found
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|ICG|fakeram)} $master] || [dict exists $found [$inst getName]]} {
        continue
      }
      dict set found [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend stack [$input getNet]
        }
      }
    }
  }
}

set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

# Start the incremental router before any edit, so that it follows them
remove_fillers
global_route -start_incremental

# Make the new cells and connect them
set new_cells {}
foreach entry $patch_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [new_name $name]]
  if {$inst eq "NULL"} {
    error "cannot make [new_name $name] ($master)"
  }
  foreach {pin reference} $pins {
    set net [patch_net $reference [unit_of $name]]
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
}

# Give each endpoint its new logic, and note the old cones for the sweep
set old_cones {}
foreach entry $patch_endpoints {
  lassign $entry kind name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the start has no endpoint $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    fanin_cells $old old_cones
    touch $old
    $iterm disconnect
  }
  $iterm connect [patch_net $reference [unit_of $name]]
}

# Trace a clock net back to its port through buffers, inverters and clock gates
proc clock_port {net} {
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# New registers are scan flops beside a register of their unit and clock that takes new logic.
# Each takes that register's clock leaf and scan enable, and goes into its chain just ahead of it.
set new_registers {}
foreach entry $patch_registers {
  lassign $entry name master clock pins
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive kit]} {
    error "$name: no scan twin for $master"
  }
  set unit [unit_of $name]
  set candidates {}
  foreach endpoint $patch_endpoints {
    set other [$block findInst [lindex $endpoint 1]]
    if {[unit_of [$other getName]] ne $unit || [$other findITerm SI] eq "NULL"} {
      continue
    }
    if {[clock_port [[$other findITerm CLK] getNet]] eq $clock} {
      lappend candidates $other
    }
  }
  if {![llength $candidates]} {
    error "$name: no register of $unit on $clock takes new logic"
  }
  set sum_x 0
  set sum_y 0
  foreach other $candidates {
    lassign [$other getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $candidates]}]
  set centre_y [expr {$sum_y / [llength $candidates]}]
  set neighbour [lindex [lsort -real -index 0 [lmap other $candidates {
    lassign [$other getLocation] x y
    list [expr {hypot($x - $centre_x, $y - $centre_y)}] $other
  }]] 0 1]

  set flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_$kit] $name]
  foreach {pin reference} $pins {
    [$flop findITerm $pin] connect [patch_net $reference $unit]
  }
  set leaf [[$neighbour findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set scan_in [$neighbour findITerm SI]
  set link [$scan_in getNet]
  [$flop findITerm SI] connect $link
  $scan_in disconnect
  $scan_in connect [[$flop findITerm QN] getNet]
  touch $link
  lassign [$neighbour getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  lappend new_registers $flop
  note "register $name ([[$flop getMaster] getName]) on $clock leaf [$leaf getName], chained ahead of [$neighbour getName]"
}

# Sweep the old logic that no longer drives anything
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  dict for {name inst} $old_cones {
    if {[dict exists $removed $name]} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        set loaded 1
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          set loaded 1
        }
      }
    }
    if {!$loaded} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      dict set removed $name [[$inst getMaster] getName]
      odb::dbInst_destroy $inst
      set sweeping 1
    }
  }
}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
note "old logic swept: [dict size $removed] cells"

# Place each new cell at the mean of the cells that it connects to, a few rounds for chains of new cells
set placed {}
foreach inst $new_cells {
  dict set placed [$inst getName] 0
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $placed [$peer getName]] && ![dict get $placed [$peer getName]]} {
          continue
        }
        lassign [$peer getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
dict for {name done} $placed {
  if {!$done} {
    error "new cell $name has no placed neighbour"
  }
}
note "added [llength $new_cells] cells and [llength $new_registers] registers"
global_connect

# Spare cells in clusters on a regular grid over the core, inputs tied low
set spare_kinds {INVx2 4 NAND2x1 4 NOR2x1 4 XOR2x1 2 AOI21x1 2 AOI22x1 2 AO22x1 2}
set spare_tie_gates 5
set spare_columns $::env(SPARE_COLUMNS)
set spare_rows $::env(SPARE_ROWS)
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set margin [expr {2 * $dbu}]
set spares {}
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set cluster "spare_${column}_${row}"
    set x [expr {[$core xMin] + int(($column + 0.5) * [$core dx] / $spare_columns)}]
    set y [expr {[$core yMin] + int(($row + 0.5) * [$core dy] / $spare_rows)}]

    # Move a cluster that falls on a macro to the nearer side of it
    foreach macro $macros {
      set box [$macro getBBox]
      if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin && $y >= [$box yMin] && $y <= [$box yMax]} {
        set west [expr {[$box xMin] - $margin}]
        set east [expr {[$box xMax] + $margin}]
        set x [expr {($x - $west < $east - $x && $west > [$core xMin]) ? $west - 2 * $margin : $east + $margin}]
      }
    }
    set cluster_cells [list [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] ${cluster}_tie_hi]]
    set gates 0
    foreach {kind count} $spare_kinds {
      for {set index 0} {$index < $count} {incr index} {
        # Give every few gates a tie cell of their own, to keep each tie's load small
        if {$gates % $spare_tie_gates == 0} {
          set tie_name ${cluster}_tie_lo[expr {$gates / $spare_tie_gates}]
          set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] $tie_name]
          set tie_net [odb::dbNet_create $block ${tie_name}_net]
          [$tie findITerm L] connect $tie_net
          lappend cluster_cells $tie
          touch $tie_net
        }
        set spare [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_L] ${cluster}_${kind}_$index]
        foreach iterm [$spare getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend cluster_cells $spare
        incr gates
      }
    }
    foreach inst $cluster_cells {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
    }
    lappend spares {*}$cluster_cells
    puts $record "spare cluster $cluster at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]: [llength $cluster_cells] cells"
  }
}
note "spare cells: [llength $spares] in [expr {$spare_columns * $spare_rows}] clusters"
global_connect

# Legalize the new cells alone: every cell of the start stays locked where it is
set fresh {}
foreach inst [concat $new_cells $new_registers $spares] {
  dict set fresh [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $fresh [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set spare_names {}
foreach inst $spares {
  dict set spare_names [$inst getName] 1
}

# Route again every net whose pins changed
foreach inst [concat $new_cells $new_registers $spares] {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted {}
proc route_touched {round} {
  global block touched rerouted
  dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name 1
  }
  note "round $round: routing [dict size $touched] nets again"
  set touched {}
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORT_DIR)/change_drc.rpt -verbose 0
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(REPORT_DIR)/change.spef
  read_spef $::env(REPORT_DIR)/change.spef
}
route_touched 1

# Speed up paths into the new logic that miss setup with margin: their gates take the SLVT twin
# of the same footprint, so that no cell moves and no wire changes. Start cells on such a path
# are the new logic's neighbours and count as resized.
set endpoints {}
foreach entry $patch_endpoints {
  lappend endpoints "[lindex $entry 1]/[lindex $entry 2]"
}
foreach inst $new_registers {
  lappend endpoints "[$inst getName]/D"
}
set setup_margin $::env(CHANGE_SETUP_MARGIN)
set swapped {}
for {set round 1} {$round <= 4} {incr round} {
  set faster 0
  foreach name $endpoints {
    set slack [get_property [get_pins $name] slack_max]
    if {$slack >= $setup_margin} {
      continue
    }
    foreach path_end [find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 1] {
      foreach pin [[$path_end path] pins] {
        set inst [$block findInst [file dirname [get_full_name $pin]]]
        if {$inst eq "NULL" || [dict exists $swapped [$inst getName]] || [dict exists $spare_names [$inst getName]]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base] && ![regexp {^(DFF|SDF|TIE|ICG|BUFx[0-9a-z]+_ASAP7_75t_L$)} $master]} {
          replace_cell [get_cells [$inst getName]] ${base}_ASAP7_75t_SL
          dict set swapped [$inst getName] $master
          incr faster
        }
      }
    }
    note [format "setup round %d: %s slack %.1f ps" $round $name $slack]
  }
  if {!$faster} {
    break
  }
}
note "new cells taken to SLVT for setup: [dict size $swapped]"

# Delay the new logic's endpoints that miss hold with margin, each round on the new wires,
# until none is left
set hold_margin $::env(CHANGE_HOLD_MARGIN)
set hold_buffers {}
for {set round 2} {$round <= 6} {incr round} {
  set short {}
  foreach name $endpoints {
    set slack [get_property [get_pins $name] slack_min]
    if {$slack < $hold_margin} {
      lappend short $name
      note [format "round %d: %s hold slack %.1f ps" $round $name $slack]
    }
  }
  if {![llength $short]} {
    break
  }
  global_route -start_incremental
  foreach name $short {
    set buffer "change_hold[llength $hold_buffers]"
    insert_buffer -load_pins [get_pins $name] -buffer_cell $::env(CHANGE_HOLD_CELL) -buffer_name $buffer -net_name ${buffer}_net
    lassign [split $name /] owner pin
    set inst ""
    foreach iterm [[[[$block findInst $owner] findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    lappend hold_buffers $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {$inst ni $hold_buffers && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $hold_buffers {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  route_touched $round
}
note "hold buffers on the new logic: [llength $hold_buffers]"
note "nets routed again: [dict size $rerouted]"

# Report what moved, changed size or went, against the start
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
    note "moved $name"
  }
}
note "start cells moved: $moved, resized: $resized, removed: [dict size $removed]"
dict for {name master} $removed {
  puts $record "removed $name $master"
}

set markers [expr {[file exists $::env(REPORT_DIR)/change_drc.rpt] ? [file size $::env(REPORT_DIR)/change_drc.rpt] : 0}]
filler_placement $::env(CHANGE_FILL_CELLS)
global_connect
check_placement

# Time the changed layout on its extracted wires
set hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min]) * 1e12}]
set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
note [format "setup %.1f ps at slow, hold %.1f ps" $setup $hold]
report_checks -path_delay min -group_path_count 5 -corner fast > $::env(REPORT_DIR)/hold.rpt
report_checks -path_delay max -group_path_count 5 -corner slow > $::env(REPORT_DIR)/setup.rpt
write_db $::env(CHANGE_DB)
close $record
if {$markers || $hold < 0 || $setup < 0} {
  puts "CHANGE: FAIL"
  exit 1
}
