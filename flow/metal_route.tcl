# Metal-only routing of changed nets

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(METAL_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set out $::env(METAL_OUT)
file mkdir $out
set top_layer [expr {[info exists ::env(METAL_TOP_LAYER)] ? $::env(METAL_TOP_LAYER) : "M5"}]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# Apply the edits
set new_nets {}
set lost {}
set gained {}
set file [open $::env(METAL_EDITS)]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  set fields [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {[llength $fields] == 0} continue
  lassign $fields verb first second third
  if {$verb eq "net" && [llength $fields] == 2} {
    if {[$block findNet $first] ne "NULL"} {
      error "edits line $line_number: net $first exists already"
    }
    odb::dbNet_create $block $first
    lappend new_nets $first
  } elseif {$verb eq "connect" && [llength $fields] == 4} {
    set inst [$block findInst $first]
    if {$inst eq "NULL"} {
      error "edits line $line_number: no instance $first"
    }
    set iterm [$inst findITerm $second]
    if {$iterm eq "NULL"} {
      error "edits line $line_number: $first has no pin $second"
    }
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
      dict lappend lost [$old_net getName] [list $first $second]
      $iterm disconnect
    }
    if {$third ne "-"} {
      set net [$block findNet $third]
      if {$net eq "NULL"} {
        error "edits line $line_number: no net $third"
      }
      $iterm connect $net
      dict lappend gained $third [list $first $second]
    }
  } else {
    error "edits line $line_number: cannot read '$line'"
  }
}
close $file
puts "Metal route: [llength $new_nets] new nets, [dict size $lost] nets lose pins, [dict size $gained] nets gain pins"

# Sort the changed nets into new, rerouted and tapped
proc net_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict set layers [$layer getName] [$layer getRoutingLevel]
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] [[$shape getTechLayer] getRoutingLevel]
    }
  }
  return $layers
}

set classes {}
set held_masks {}
foreach name $new_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    puts "Metal route: new net $name has no pin and is left out"
    odb::dbNet_destroy $net
    continue
  }
  dict set classes $name new
}
foreach name [dict keys $lost] {
  if {[dict exists $classes $name]} continue
  set net [$block findNet $name]
  set high {}
  dict for {layer level} [net_layers $net] {
    if {$level > $top_level} {
      lappend high $layer
    }
  }
  if {[llength $high] > 0} {
    lappend held_masks [list $name [lsort $high]]
    continue
  }
  dict set classes $name rerouted
}
foreach name [dict keys $gained] {
  if {![dict exists $classes $name]} {
    dict set classes $name tapped
  }
}
if {[llength $held_masks] > 0} {
  foreach item $held_masks {
    lassign $item name high
    puts "Metal route: net $name loses a pin and has wire on $high, a held mask"
  }
  error "[llength $held_masks] nets that lose a pin reach above $top_layer"
}

# Destroy the old wires of rerouted nets
dict for {name class} $classes {
  set wire [[$block findNet $name] getWire]
  if {$class eq "rerouted" && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Hold a net as special wires, so that the router sees it and leaves it alone
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

# Pick the piece of a net's wire, from M2 up to the top layer, nearest to a point. Pieces shorter
# than a few tracks (via landings, patches) leave the router no way in once the vias at their
# ends are held, so they are taken only where the net has no longer one.
proc anchor_shape {net x y top_level} {
  set best {}
  set best_score {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    set layer [$shape getTechLayer]
    set level [$layer getRoutingLevel]
    if {$level < 2 || $level > $top_level} continue
    set dx [expr {max(0, [$shape xMin] - $x, $x - [$shape xMax])}]
    set dy [expr {max(0, [$shape yMin] - $y, $y - [$shape yMax])}]
    set span [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
    set score [expr {$dx + $dy + ($span < 250 ? 1000000000 : 0)}]
    if {$best eq "" || $score < $best_score} {
      set best [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set best_score $score
    }
  }
  return $best
}

# Move each tapped net's new pins onto a branch net that ends on a pin placed on a piece of
# the tapped net's own wire. The tapped net is held whole, so that none of its wires can move,
# and the pin lies on top of that piece.
set branches {}
dict for {name class} $classes {
  if {$class ne "tapped"} continue
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "tapped net $name has no wire to branch from"
  }
  set pins {}
  set x 0
  set y 0
  foreach item [dict get $gained $name] {
    lassign $item instance pin
    set iterm [[$block findInst $instance] findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    lappend pins $iterm
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set anchor [anchor_shape $net $x $y $top_level]
  if {$anchor eq ""} {
    error "tapped net $name has no wire from M2 to $top_layer to branch from"
  }

  set branch_name "metal_branch_[expr {[dict size $branches] + 1}]"
  if {[$block findNet $branch_name] ne "NULL"} {
    error "net $branch_name exists already"
  }
  set branch [odb::dbNet_create $block $branch_name]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $branch
  }
  set bterm [odb::dbBTerm_create $branch $branch_name]
  $bterm setIoType INOUT
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  lassign $anchor layer x0 y0 x1 y1
  odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM

  hold_net $net
  $net setSpecial
  dict set branches $name $branch_name
  puts "Metal route: tapped $name branches as $branch_name from $layer ($x0 $y0) ($x1 $y1)"
}

# Hold every other net
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $classes [$net getName]] || [string match metal_branch_* [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    hold_net $net
    incr held
  }
  $net setSpecial
}
puts "Metal route: $held nets held as special wires"

# Record each changed net's class, and the branch net of each tapped net
set record [open $out/changes.txt w]
dict for {name class} $classes {
  if {$class eq "tapped"} {
    puts $record "$class $name [dict get $branches $name]"
  } else {
    puts $record "$class $name"
  }
}
close $record

# Route the changed nets
set_routing_layers -signal M2-$top_layer
global_route -guide_file $out/route.guide
detailed_route -output_drc $out/route_drc.rpt

# Fail on violations left by the router. A branch pin meets the rest of its tapped net's wire,
# which the router counts as a short between two nets, so violations between a tapped net and
# its own branch alone are set aside here. The merged layout is checked whole when it is finished.
set own 0
set foreign 0
if {[file exists $out/route_drc.rpt]} {
  set file [open $out/route_drc.rpt]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set nets [lsort -unique [regsub -all {net:} [string trim $sources] {}]]
    set allowed 0
    dict for {name branch_name} $branches {
      if {[llength [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $nets $name] $branch_name]] == 0} {
        set allowed 1
      }
    }
    if {$allowed} {
      incr own
    } else {
      incr foreign
      puts "Metal route: violation between $nets"
    }
  }
  close $file
}
puts "Metal route: $own violations between tapped nets and their branches set aside, $foreign others"
if {$foreign > 0} {
  error "the router left $foreign violations, see $out/route_drc.rpt"
}

# Check that every branch is routed and reaches its pin on the tapped net's wire
dict for {name branch_name} $branches {
  set branch [$block findNet $branch_name]
  if {[$branch getWire] eq "NULL"} {
    error "branch $branch_name of $name is not routed"
  }
  set box [[lindex [[lindex [$branch getBTerms] 0] getBPins] 0] getBoxes]
  set pin [lindex $box 0]
  set pin_layer [[$pin getTechLayer] getName]
  set touches 0
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$branch getWire]
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    if {$pin_layer in $layers && [$shape xMax] >= [$pin xMin] && [$shape xMin] <= [$pin xMax] \
        && [$shape yMax] >= [$pin yMin] && [$shape yMin] <= [$pin yMax]} {
      set touches 1
    }
  }
  if {!$touches} {
    error "branch $branch_name does not reach the wire of $name"
  }
  puts "Metal route: branch $branch_name reaches $name on $pin_layer"
}

write_def $out/scratch.def
puts "Wrote $out/scratch.def"
