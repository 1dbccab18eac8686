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
set dbu [$block getDbUnitsPerMicron]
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
      dict lappend lost [$old_net getName] "$first $second"
      $iterm disconnect
    }
    if {$third ne "-"} {
      set net [$block findNet $third]
      if {$net eq "NULL"} {
        error "edits line $line_number: no net $third"
      }
      $iterm connect $net
      dict lappend gained $third "$first $second"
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
    lappend held_masks "$name [lsort $high]"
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
    puts "Metal route: net [lindex $item 0] loses a pin and has wire on [lrange $item 1 end], a held mask"
  }
  error "[llength $held_masks] nets that lose a pin reach above $top_layer"
}

# Record each changed net's class
set record [open $out/changes.txt w]
dict for {name class} $classes {
  puts $record "$class $name"
  puts "Metal route: $class $name"
}
close $record

# Destroy the old wires of rerouted nets
dict for {name class} $classes {
  if {$class eq "rerouted"} {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
}

# Hold every other net as special wires, so that the router sees it and leaves it alone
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

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $classes [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    hold_net $net
    incr held
  }
  $net setSpecial
}
puts "Metal route: $held nets held as special wires"

# Keep the tapped nets' shapes to compare after routing
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    set layer [expr {[$shape isVia] ? [[expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] getName] : [[$shape getTechLayer] getName]}]
    lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return [lsort $shapes]
}

set tapped_shapes {}
dict for {name class} $classes {
  if {$class eq "tapped"} {
    dict set tapped_shapes $name [wire_shapes [$block findNet $name]]
  }
}

# Route the changed nets
set_routing_layers -signal M2-$top_layer
global_route -guide_file $out/route.guide
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer

# Fail on violations left by the router
if {[file exists $out/route_drc.rpt] && [file size $out/route_drc.rpt] > 0} {
  error "the router left violations, see $out/route_drc.rpt"
}

# Check that every tapped net kept its old wires
set moved 0
dict for {name shapes} $tapped_shapes {
  set now [wire_shapes [$block findNet $name]]
  set kept 0
  foreach shape $shapes {
    if {$shape in $now} {
      incr kept
    }
  }
  puts "Metal route: tapped $name keeps $kept of [llength $shapes] shapes and has [llength $now] now"
  incr moved [expr {[llength $shapes] - $kept}]
}
if {$moved > 0} {
  error "the router moved $moved shapes of tapped nets"
}

write_def $out/scratch.def
puts "Wrote $out/scratch.def"
