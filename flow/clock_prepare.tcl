# Clock tree preparation

# Price clock wires on M5, in the middle of the clock layers, instead of the platform's blend
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock for the tree builder. They are hung on the
# register tree after it is built, so that no separate macro tree clocks them early.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the clock"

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
