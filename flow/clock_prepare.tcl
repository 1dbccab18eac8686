# Clock tree preparation

# Price clock wires on M5, in the middle of the clock layers, instead of the platform's blend
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Split a set of sinks into compact groups of at most a leaf's count and span, cutting the longer side in turn
proc split_sinks {sinks count span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set size [llength $sinks]
  if {max($width, $height) > $span && $size > 1} {
    set groups 2
  } else {
    set groups [expr {($size + $count - 1) / $count}]
  }
  if {$groups <= 1} {
    return [list $sinks]
  }
  set ordered [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set first_groups [expr {$groups / 2}]
  set cut [expr {int(round($size * double($first_groups) / $groups))}]
  return [concat [split_sinks [lrange $ordered 0 [expr {$cut - 1}]] $count $span] \
    [split_sinks [lrange $ordered $cut end] $count $span]]
}

# Copy every clock gate that drives more registers than a leaf of the tree, so that each
# copy drives one compact group of them. A gate is the last stage before its registers, and
# the tree builder does not split it, so its load sets how early its clock pin runs.
set gate_sinks $::env(CLOCK_GATE_SINKS)
set gate_span $::env(CLOCK_GATE_SPAN)
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
  set groups [split_sinks $sinks $gate_sinks $gate_span]
  if {[llength $groups] <= 1} {
    continue
  }
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
# Give every gate the tree's threshold, keeping its size
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    $gate swapMaster $gate_master
  }
}
puts "Clock tree: [llength $gates] clock gates, $copies copies added for at most $gate_sinks registers within $gate_span um a gate"

# Split the core clock at its port into three branches. The west branch feeds the ingest, both
# stripe-buffer channels and the reset registers at the pins, and is tapped next to the port.
# The array trunk runs from the same tap to the centroid of the slice array's registers, where
# the array branch starts. The SRAM clock pins get a branch of their own from the tap, so that
# they can be clocked a set time ahead of the registers. The tree builder then builds each
# branch from its own root.
set core_clock [$block findNet [lindex $::env(CLOCK_ROOT_NETS) 0]]
set port_box [[lindex [$core_clock getBTerms] 0] getBBox]
set core [$block getCoreArea]
set inset [expr {int($::env(CLOCK_TAP_INSET) * $dbu)}]
set tap_x [expr {max([$core xMin], ([$port_box xMin] + [$port_box xMax]) / 2) + $inset}]
set tap_y [expr {max([$core yMin], ([$port_box yMin] + [$port_box yMax]) / 2) + $inset}]
set branch_buffer [[ord::get_db] findMaster $::env(CLOCK_BRANCH_BUFFER)]
lassign $::env(CLOCK_BRANCH_NETS) west_name array_name sram_name

# Create a clock buffer at a point, driving a new clock net
proc add_clock_buffer {block master name input x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Sort the core clock's loads between the branches by unit
set west_units $::env(CLOCK_WEST_UNITS)
set west_loads {}
set array_loads {}
set sram_loads {}
foreach iterm [$core_clock getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set name [[$iterm getInst] getName]
  set unit [lindex [split $name .] 0]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_loads $iterm
  } elseif {$unit eq $name || [lsearch -exact $west_units $unit] >= 0} {
    lappend west_loads $iterm
  } else {
    lappend array_loads $iterm
  }
}

# Find the centroid of the slice array's registers
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {[lsearch -exact $::env(CLOCK_ARRAY_UNITS) $unit] >= 0 && [$inst findITerm CLK] ne "NULL"} {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
}
set centroid_x [expr {$sum_x / $count}]
set centroid_y [expr {$sum_y / $count}]

# Build the west branch root at the tap
set west_net [add_clock_buffer $block $branch_buffer ${west_name}_root $core_clock $tap_x $tap_y]
foreach iterm $west_loads {
  $iterm disconnect
  $iterm connect $west_net
}
$west_net rename $west_name

# Build the SRAM branch root at the tap
set sram_net [add_clock_buffer $block $branch_buffer ${sram_name}_root $core_clock $tap_x $tap_y]
foreach iterm $sram_loads {
  $iterm disconnect
  $iterm connect $sram_net
}
$sram_net rename $sram_name

# Lay the trunk east along the south of the core and then north to the centroid, with a
# repeater every step. The south band holds no macros, so every repeater finds a row.
set step [expr {$::env(CLOCK_TRUNK_STEP) * $dbu}]
set east [expr {$centroid_x - $tap_x}]
set north [expr {$centroid_y - $tap_y}]
set length [expr {abs($east) + abs($north)}]
set stages [expr {max(1, int(ceil($length / $step)))}]
set net $core_clock
for {set stage 1} {$stage <= $stages} {incr stage} {
  set along [expr {$length * $stage / $stages}]
  if {$along <= abs($east)} {
    set x [expr {$tap_x + ($east < 0 ? -$along : $along)}]
    set y $tap_y
  } else {
    set x $centroid_x
    set y [expr {$tap_y + ($north < 0 ? -1 : 1) * ($along - abs($east))}]
  }
  set name [expr {$stage == $stages ? "${array_name}_root" : "${array_name}_trunk$stage"}]
  set net [add_clock_buffer $block $branch_buffer $name $net $x $y]
}
foreach iterm $array_loads {
  $iterm disconnect
  $iterm connect $net
}
$net rename $array_name
puts [format "Clock tree: west branch of %d clock pins and SRAM branch of %d clock pins tapped at (%.1f, %.1f) um" \
  [llength $west_loads] [llength $sram_loads] [expr {$tap_x / $dbu}] [expr {$tap_y / $dbu}]]
puts [format "Clock tree: array trunk of %.0f um in %d stages to (%.1f, %.1f) um, the centroid of %d slice registers, feeding %d clock pins" \
  [expr {$length / $dbu}] $stages [expr {$centroid_x / $dbu}] [expr {$centroid_y / $dbu}] $count [llength $array_loads]]
