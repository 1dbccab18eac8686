# Scan chain order from the clock tree

# The chains are stitched again from the built tree. A shift link between flops on different
# leaves loses the derate on both clock paths below their common point, so each clock's flops
# are taken depth first through its tree (branch, trunk stage, parent, leaf) and cut into chains
# of equal length, which puts one branch on a chain where the lengths allow. Children are taken
# latest first, so that a link between two leaves of one parent runs from the later leaf to the
# earlier one and gains hold from the difference.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reset_ports {core_rst_n ctrl_rst_n}

proc passes_through {inst} {
  return [regexp {^(BUF|HB[0-9]|INV)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the clock net that feeds a clock net's driver, or "" at the root
proc clock_upstream {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  return [$input getNet]
}

# List the clock nets from the root down to a net, remembering every path found
set ::clock_paths {}
proc clock_path {net} {
  global clock_paths
  set name [$net getName]
  if {[dict exists $clock_paths $name]} {
    return [dict get $clock_paths $name]
  }
  set upstream [clock_upstream $net]
  if {$upstream eq ""} {
    set path [list $name]
  } else {
    set path [concat [clock_path $upstream] [list $name]]
  }
  dict set clock_paths $name $path
  return $path
}

# Find the scan flop whose shift input a net reaches, through buffers
proc scan_successor {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [[$iterm getInst] findITerm SE] ne "NULL"} {
      return [$iterm getInst]
    }
  }
  if {$depth < 20} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [passes_through $inst]} {
        set found [scan_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Find the input pin on a flop's output net that leads to a scan output, through the output gate
proc chain_tail {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set through ""
  for {set step 0} {$step < 30} {incr step} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return $through
    }
    if {[regexp {^AND2} [[$inst getMaster] getName]]} {
      set through [$inst findITerm B]
    } elseif {[passes_through $inst]} {
      set through [$inst findITerm A]
    } else {
      break
    }
    set net [$through getNet]
  }
  error "scan_out\[$index\] is not reached from a scan flop through its output gate"
}

# Follow a data net back through buffers to an input port
proc source_port {net} {
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![passes_through [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Trace the chains as they stand
set chains {}
set heads {}
set tails {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set chain {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {[set flop [scan_successor $net 0]] ne ""} {
    if {![llength $chain]} {
      lappend heads [[$flop findITerm SI] getNet]
    }
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {![llength $chain]} {
    error "scan_in\[$index\] reaches no scan flop"
  }
  lappend chains $chain
  lappend tails [chain_tail $block $index]
}
set chain_count [llength $chains]

# Take each flop's clock leaf, parent and root, and its clock arrival at the slow corner
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
  dict set arrivals $name [get_property $pin arrival_max_rise]
}
set ::flop_leaf {}
set ::leaf_sum {}
set ::leaf_count {}
foreach chain $chains {
  foreach flop $chain {
    set leaf [[$flop findITerm CLK] getNet]
    set path [clock_path $leaf]
    set name [$flop getName]
    dict set ::flop_leaf $name [lindex $path end]
    set arrival [expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : 0.0}]
    dict set ::flop_arrival $name $arrival
    dict set ::leaf_sum [lindex $path end] [expr {([dict exists $::leaf_sum [lindex $path end]] ? [dict get $::leaf_sum [lindex $path end]] : 0.0) + $arrival}]
    dict incr ::leaf_count [lindex $path end]
  }
}
dict for {leaf total} $::leaf_sum {
  dict set ::leaf_arrival $leaf [expr {$total / [dict get $::leaf_count $leaf]}]
}

# Count the links between leaves, those above the parent, and those that run to a later leaf
proc count_links {chains} {
  global flop_leaf leaf_arrival clock_paths
  set leaves 0
  set above 0
  set rising 0
  foreach chain $chains {
    for {set link 1} {$link < [llength $chain]} {incr link} {
      set from [dict get $flop_leaf [[lindex $chain $link-1] getName]]
      set to [dict get $flop_leaf [[lindex $chain $link] getName]]
      if {$from eq $to} {
        continue
      }
      incr leaves
      if {[lindex [dict get $clock_paths $from] end-1] ne [lindex [dict get $clock_paths $to] end-1]} {
        incr above
      }
      if {[dict get $leaf_arrival $to] > [dict get $leaf_arrival $from]} {
        incr rising
      }
    }
  }
  return [list $leaves $above $rising]
}
lassign [count_links $chains] leaves_before above_before rising_before

# Build each clock's tree of nets down to the scan flops
set ::children {}
set ::own_flops {}
set roots {}
set chain_root {}
foreach chain $chains {
  foreach flop $chain {
    set path [dict get $::clock_paths [dict get $::flop_leaf [$flop getName]]]
    dict lappend ::own_flops [lindex $path end] $flop
    for {set level 1} {$level < [llength $path]} {incr level} {
      set parent [lindex $path $level-1]
      set child [lindex $path $level]
      if {![dict exists $::children $parent] || [lsearch -exact [dict get $::children $parent] $child] < 0} {
        dict lappend ::children $parent $child
      }
    }
  }
  set root [lindex [dict get $::clock_paths [dict get $::flop_leaf [[lindex $chain 0] getName]]] 0]
  if {[lsearch -exact $roots $root] < 0} {
    lappend roots $root
  }
  lappend chain_root $root
}

# Sum the arrivals below every net of the tree
proc subtree_totals {node} {
  global children own_flops flop_arrival subtree_sum subtree_count
  set sum 0.0
  set count 0
  if {[dict exists $own_flops $node]} {
    foreach flop [dict get $own_flops $node] {
      set sum [expr {$sum + [dict get $flop_arrival [$flop getName]]}]
      incr count
    }
  }
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      lassign [subtree_totals $child] child_sum child_count
      set sum [expr {$sum + $child_sum}]
      incr count $child_count
    }
  }
  dict set subtree_sum $node $sum
  dict set subtree_count $node $count
  return [list $sum $count]
}

# Take a leaf's own flops nearest first from where the chain stands
proc nearest_order {flops start} {
  set left {}
  foreach flop $flops {
    lappend left $flop [$flop getLocation]
  }
  lassign $start x y
  set ordered {}
  while {[dict size $left]} {
    set best ""
    set best_distance 1e30
    dict for {flop location} $left {
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    lappend ordered $best
    lassign [dict get $left $best] x y
    dict unset left $best
  }
  return $ordered
}

# Walk a tree depth first, later subtrees first, a net's own flops counting as one more subtree
proc depth_first {node} {
  global children own_flops subtree_sum subtree_count order here
  set parts {}
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      lappend parts [list [expr {[dict get $subtree_sum $child] / [dict get $subtree_count $child]}] child $child]
    }
  }
  if {[dict exists $own_flops $node]} {
    set own [dict get $own_flops $node]
    set mean 0.0
    foreach flop $own {
      set mean [expr {$mean + [dict get $::flop_arrival [$flop getName]]}]
    }
    lappend parts [list [expr {$mean / [llength $own]}] own $node]
  }
  foreach part [lsort -real -decreasing -index 0 $parts] {
    lassign $part mean kind name
    if {$kind eq "child"} {
      depth_first $name
    } else {
      foreach flop [nearest_order [dict get $own_flops $name] $here] {
        lappend order $flop
        set here [$flop getLocation]
      }
    }
  }
}

# Mark the first stage of each reset pipeline, which stays off the chain ends
set ::first_stages {}
foreach chain $chains {
  foreach flop $chain {
    set data [[$flop findITerm D] getNet]
    if {$data ne "NULL" && [source_port $data] in $reset_ports} {
      dict set ::first_stages [$flop getName] 1
    }
  }
}
proc clear_ends {chain} {
  global first_stages
  foreach index [list 0 [expr {[llength $chain] - 1}]] step {1 -1} {
    if {![dict exists $first_stages [[lindex $chain $index] getName]]} {
      continue
    }
    for {set other [expr {$index + $step}]} {$other >= 0 && $other < [llength $chain]} {incr other $step} {
      if {![dict exists $first_stages [[lindex $chain $other] getName]]} {
        set moved [lindex $chain $index]
        lset chain $index [lindex $chain $other]
        lset chain $other $moved
        break
      }
    }
  }
  return $chain
}

# Cut each clock's order into its chains, in the order of their indices
set new_chains [lrepeat $chain_count {}]
foreach root $roots {
  subtree_totals $root
  set ::order {}
  set ::here [[lindex [lindex $chains [lsearch -exact $chain_root $root]] 0] getLocation]
  depth_first $root
  set indices [lsearch -all -exact $chain_root $root]
  set total [llength $::order]
  set expected 0
  foreach index $indices {
    incr expected [llength [lindex $chains $index]]
  }
  if {$total != $expected} {
    error "the tree of $root holds $total scan flops where its chains hold $expected"
  }
  set count [llength $indices]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    lset new_chains [lindex $indices $part] [clear_ends [lrange $::order $first $last]]
  }
}

# Link the flops in the new order, keeping each chain's input net and output pin
set old_drivers {}
foreach chain $chains {
  foreach flop $chain {
    set driver [net_driver [[$flop findITerm SI] getNet]]
    if {$driver ne "" && [passes_through [$driver getInst]]} {
      lappend old_drivers [$driver getInst]
    }
  }
}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $new_chains $index]
  set net [lindex $heads $index]
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set tail [lindex $tails $index]
  $tail disconnect
  $tail connect $net
}

# Remove the buffers left without loads, and any that fed only them
set removed 0
set candidates [lsort -unique $old_drivers]
while {[llength $candidates]} {
  set next {}
  foreach buffer $candidates {
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
      continue
    }
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
    set driver [expr {$input eq "NULL" ? "" : [net_driver $input]}]
    if {$driver ne "" && [passes_through [$driver getInst]]} {
      lappend next [$driver getInst]
    }
  }
  set candidates [lsort -unique $next]
}

# Report the chains and their links
foreach root $roots {
  set lengths [lmap index [lsearch -all -exact $chain_root $root] { llength [lindex $new_chains $index] }]
  puts [format "Scan chains: %d chains on %s, %d to %d flops" [llength $lengths] $root \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $new_chains $index]
  lassign [count_links [list $chain]] leaves above rising
  puts [format "Scan chains: chain %2d: %5d flops, %3d links between leaves, %2d above the parent, %2d to a later leaf" \
    $index [llength $chain] $leaves $above $rising]
}
lassign [count_links $new_chains] leaves_after above_after rising_after
puts "Scan chains: links between leaves $leaves_before before and $leaves_after after"
puts "Scan chains: links above the parent $above_before before and $above_after after"
puts "Scan chains: links to a later leaf $rising_before before and $rising_after after"
puts "Scan chains: $removed buffers that fed only shift inputs removed"
