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
# Find the SRAM clock pin behind a clock gate, if the gate clocks one
proc gated_sram_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}

# Give every register gate the tree's one gate cell. An SRAM's gate takes the fastest gate
# instead, at the SRAM's clock pin, because its delay comes out of the SRAM clock's lead.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set sram_gate_master [[ord::get_db] findMaster $::env(CLOCK_SRAM_GATE_CELL)]
set sram_gates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set sram_pin [gated_sram_pin $gate]
  if {$sram_pin eq ""} {
    $gate swapMaster $gate_master
    continue
  }
  $gate swapMaster $sram_gate_master
  set box [$sram_pin getBBox]
  $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $gate setPlacementStatus PLACED
  dict set sram_gates [$gate getName] $sram_pin
}
puts "Clock tree: [dict size $sram_gates] SRAM clock gates sized $::env(CLOCK_SRAM_GATE_CELL) and placed at their SRAM clock pins"
puts "Clock tree: [llength $gates] clock gates, $copies copies added for at most $gate_sinks registers within $gate_span um a gate"

# Split the core clock at its port into branches. The west branch feeds the ingest, both
# stripe-buffer channels' read side and the reset registers at the pins, and is tapped next to
# the port. The array trunk runs from the same tap to the centroid of the slice array's
# registers, where the array branch starts. Every SRAM and the registers that write it hang on
# an SRAM group of their own, fed from the SRAM branch at the tap or, for the output buffers on
# the east edge, from the end of the trunk. The tree builder then builds each branch from its
# own root.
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

# Lay a run of repeaters from one point to another, first along x and then along y, with a
# repeater every step. The last repeater is named after the run and the others are numbered.
proc lay_run {block master name input from_x from_y to_x to_y step} {
  set east [expr {$to_x - $from_x}]
  set north [expr {$to_y - $from_y}]
  set length [expr {abs($east) + abs($north)}]
  set stages [expr {max(1, int(ceil($length / $step)))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= abs($east)} {
      set x [expr {$from_x + ($east < 0 ? -$along : $along)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($north < 0 ? -1 : 1) * ($along - abs($east))}]
    }
    set stage_name [expr {$stage == $stages ? "${name}_root" : "${name}_trunk$stage"}]
    set net [add_clock_buffer $block $master $stage_name $net $x $y]
  }
  return [list $net $stages $length]
}

# Find the register behind a net, through buffers and inverters
proc driving_register {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {$depth < 6 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [driving_register [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  return ""
}

# Group the SRAMs by the registers that write them. Each stripe-buffer channel's banks share
# their address and data registers, and the two output buffers share their data register. An
# SRAM clocked through its gate joins its group by the gate's clock pin.
set groups {}
foreach iterm [$core_clock getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[dict exists $sram_gates [$inst getName]]} {
    set sram_pin [dict get $sram_gates [$inst getName]]
  } elseif {[[$inst getMaster] isBlock]} {
    set sram_pin $iterm
  } else {
    continue
  }
  set writers {}
  foreach pin [[$sram_pin getInst] getITerms] {
    if {[$pin isInputSignal] && $pin ne $sram_pin && [$pin getNet] ne "NULL"} {
      set register [driving_register [$pin getNet] 0]
      if {$register ne ""} {
        lappend writers [$register getName]
      }
    }
  }
  set merged [list [list $iterm] [lsort -unique $writers]]
  set kept {}
  foreach group $groups {
    lassign $group pins registers
    set shared 0
    foreach register $registers {
      if {[lsearch -sorted -exact [lindex $merged 1] $register] >= 0} {
        set shared 1
        break
      }
    }
    if {$shared} {
      set merged [list [concat [lindex $merged 0] $pins] [lsort -unique [concat [lindex $merged 1] $registers]]]
    } else {
      lappend kept $group
    }
  }
  set groups [concat $kept [list $merged]]
}

# Order the groups from west to east, the ones served from the trunk last
proc mean_location {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
set trunk_units $::env(CLOCK_TRUNK_SRAM_UNITS)
set keyed {}
foreach group $groups {
  set unit [lindex [split [[[lindex $group 0 0] getInst] getName] .] 0]
  set from_trunk [expr {[lsearch -exact $trunk_units $unit] >= 0}]
  lappend keyed [list $from_trunk [lindex [mean_location [lindex $group 0]] 0] {*}$group]
}
set groups [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
if {[llength $groups] != $::env(CLOCK_SRAM_GROUPS)} {
  puts "Error: the SRAMs form [llength $groups] groups by their writing registers, the settings expect $::env(CLOCK_SRAM_GROUPS)"
  exit 1
}

# Take each group's writing registers off the core clock, where the clock reaches them directly
set group_of {}
set index 0
foreach group $groups {
  foreach register [lindex $group 3] {
    dict set group_of $register $index
  }
  incr index
}
set group_loads [lrepeat [llength $groups] {}]
set west_units $::env(CLOCK_WEST_UNITS)
set west_loads {}
set array_loads {}
foreach iterm [$core_clock getITerms] {
  if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock] || [dict exists $sram_gates [[$iterm getInst] getName]]} {
    continue
  }
  set name [[$iterm getInst] getName]
  set unit [lindex [split $name .] 0]
  if {[dict exists $group_of $name]} {
    set index [dict get $group_of $name]
    lset group_loads $index [concat [lindex $group_loads $index] [list $iterm]]
    dict unset group_of $name
  } elseif {$unit eq $name || [lsearch -exact $west_units $unit] >= 0} {
    lappend west_loads $iterm
  } else {
    lappend array_loads $iterm
  }
}
set gated_writers [dict size $group_of]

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

# Start every branch from one stage at the tap, and the west and SRAM branches from a second
# stage of their own there, which takes the west branch's delay buffers. Paths between the
# branches then lose the derate only below the stages that they share.
set tap_net [add_clock_buffer $block $branch_buffer [lindex $::env(CLOCK_ROOT_NETS) 0]_tap $core_clock $tap_x $tap_y]
set feed_net [add_clock_buffer $block $branch_buffer ${west_name}_feed $tap_net $tap_x $tap_y]

# Build the west branch root at the tap
set west_net [add_clock_buffer $block $branch_buffer ${west_name}_root $feed_net $tap_x $tap_y]
foreach iterm $west_loads {
  $iterm disconnect
  $iterm connect $west_net
}
$west_net rename $west_name

# Build the SRAM branch root at the tap
set sram_net [add_clock_buffer $block $branch_buffer ${sram_name}_root $feed_net $tap_x $tap_y]
$sram_net rename $sram_name

# Lay the trunk east along the south of the core and then north to the centroid. The south
# band holds no macros, so every repeater finds a row.
set step [expr {$::env(CLOCK_TRUNK_STEP) * $dbu}]
lassign [lay_run $block $branch_buffer $array_name $tap_net $tap_x $tap_y $centroid_x $centroid_y $step] \
  array_net stages length
set trunk_end [[[$block findInst ${array_name}_root] findITerm A] getNet]
foreach iterm $array_loads {
  $iterm disconnect
  $iterm connect $array_net
}
$array_net rename $array_name
puts [format "Clock tree: west branch of %d clock pins tapped at (%.1f, %.1f) um" \
  [llength $west_loads] [expr {$tap_x / $dbu}] [expr {$tap_y / $dbu}]]
puts [format "Clock tree: array trunk of %.0f um in %d stages to (%.1f, %.1f) um, the centroid of %d slice registers, feeding %d clock pins" \
  [expr {$length / $dbu}] $stages [expr {$centroid_x / $dbu}] [expr {$centroid_y / $dbu}] $count [llength $array_loads]]

# Build each SRAM group. A run of repeaters from its source ends in the group root at the
# centroid of its SRAM clock pins and registers. The root drives two stages side by side, one
# for the SRAM clock pins and one for the registers, so the clock paths of an SRAM input share
# everything down to the group root and differ only in those stages. The register stage is
# delayed after the tree to set the lead of the SRAM clock.
set index 0
foreach group $groups loads $group_loads {
  lassign $group from_trunk group_x pins registers
  set name $sram_name$index
  lassign [mean_location [concat $pins $loads]] x y
  if {$from_trunk} {
    set source $trunk_end
    lassign [[$block findInst ${array_name}_root] getLocation] from_x from_y
  } else {
    set source $sram_net
    set from_x $tap_x
    set from_y $tap_y
  }
  lassign [lay_run $block $branch_buffer $name $source $from_x $from_y $x $y $step] group_net stages length
  $group_net rename $name
  set pins_net [add_clock_buffer $block $branch_buffer ${name}_pin_buffer $group_net $x $y]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $pins_net
  }
  $pins_net rename ${name}_pins
  lassign [mean_location $loads] register_x register_y
  set registers_net [add_clock_buffer $block $branch_buffer ${name}_lead $group_net $register_x $register_y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $registers_net
  }
  $registers_net rename ${name}_registers
  puts [format "Clock tree: SRAM group %d of %d SRAM clock gates or pins and %d writing registers, fed from the %s over %.0f um in %d stages to (%.1f, %.1f) um" \
    $index [llength $pins] [llength $loads] [expr {$from_trunk ? "trunk end" : "SRAM branch at the tap"}] \
    [expr {$length / $dbu}] $stages [expr {$x / $dbu}] [expr {$y / $dbu}]]
  incr index
}
if {$gated_writers} {
  puts "Clock tree: $gated_writers registers that write SRAMs are not clocked by the core clock directly and stay where they are"
}
