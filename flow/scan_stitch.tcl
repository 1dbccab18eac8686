# Scan chain stitch

# Chains 0 to 14 take the core clock's flops and chain 15 the control clock's, as the
# constraints expect. Each chain runs from scan_in[i] through its flops, ordered by
# location, to pin B of the i-th scan output gate, whose pin A is scan_en.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_chains 15
set chain_clocks [list core_clk $core_chains ctrl_clk 1]
set reset_ports {core_rst_n ctrl_rst_n}

# Find the driver of a net as {instance pin}, or the input port that drives it
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return {}
}

# Follow a net back through buffers, inverters and clock gates to the input port behind it
proc source_port {net} {
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    lassign [net_driver $net] driver pin
    if {$driver eq ""} {
      return ""
    }
    if {$driver eq "port"} {
      return $pin
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB[0-9])} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^ICG} $master] && $pin eq "GCLK"} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort the scan flops by clock, and mark the first stage of each reset pipeline
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_clocks $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', which no chain takes"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [source_port $data] in $reset_ports} {
    dict set first_stages [$inst getName] 1
  }
}
dict for {clock count} $chain_clocks {
  puts "Scan stitch: $clock has [llength [dict get $flops $clock]] flops for $count chains"
}
puts "Scan stitch: [dict size $first_stages] reset pipeline first stages kept off the chain ends: [dict keys $first_stages]"

# Order one strip of flops as a U: north along its western half, south along its eastern half,
# in bands about four flops long that alternate in direction, so that each link stays short
proc u_order {strip} {
  set band 1.08
  set xs [lsort -real [lmap flop $strip { lindex $flop 1 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set keyed {}
  foreach flop $strip {
    lassign $flop name x y
    set west [expr {$x < $middle}]
    set row [expr {int(floor($y / $band))}]
    set along [expr {$west ? $row : 100000 - $row}]
    set across [expr {($along % 2) ? -$x : $x}]
    lappend keyed [list [expr {$west ? 0 : 1}] $along $across $name]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -real $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# Move a reset pipeline's first stage away from either end of a chain
proc clear_ends {chain first_stages} {
  foreach end {0 end} step {1 -1} {
    set index [expr {$end eq "end" ? [llength $chain] - 1 : 0}]
    if {![dict exists $first_stages [lindex $chain $index]]} {
      continue
    }
    for {set other [expr {$index + $step}]} {$other >= 0 && $other < [llength $chain]} {incr other $step} {
      if {![dict exists $first_stages [lindex $chain $other]]} {
        set moved [lindex $chain $index]
        lset chain $index [lindex $chain $other]
        lset chain $other $moved
        break
      }
    }
  }
  return $chain
}

# Cut each clock's flops into strips of equal count from west to east, one a chain
set chains {}
dict for {clock count} $chain_clocks {
  set by_x [lsort -real -index 1 [dict get $flops $clock]]
  set total [llength $by_x]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    lappend chains [clear_ends [u_order [lrange $by_x $first $last]] $first_stages]
  }
}

# Find each chain's output gate: the AND on scan_out[i] whose other input is scan_en
set enable_net [[$block findBTerm scan_en] getNet]
proc enable_source {net} {
  return [expr {[source_port $net] eq "scan_en"}]
}
proc output_gate {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  for {set step 0} {$step < 20} {incr step} {
    lassign [net_driver $net] driver pin
    if {$driver eq "" || $driver eq "port"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^AND2} $master] && [enable_source [[$driver findITerm A] getNet]]} {
      return $driver
    }
    if {![regexp {^(BUF|HB[0-9])} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  error "scan_out\[$index\] is not driven by an AND gate with scan_en on pin A"
}

# Give a flop's QN a net, if it drives nothing yet
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Link the chains, then remove the tie cells that held the output gates low
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ties {}
set links 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach name $chain {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "$name already has SI on [[$si getNet] getName]"
    }
    $si connect $net
    set net [output_net $block $inst]
    incr links
  }
  set gate [output_gate $block $index]
  set tail [$gate findITerm B]
  set old [$tail getNet]
  if {$old ne "NULL"} {
    $tail disconnect
    lappend ties $old
  }
  $tail connect $net

  # Buffer the port, since the gate's output is constant in the functional mode and port buffering passes it by
  set port_net [[$gate findITerm Y] getNet]
  set gate_net [odb::dbNet_create $block "[$port_net getName]_gate"]
  [$gate findITerm Y] disconnect
  [$gate findITerm Y] connect $gate_net
  set buffer [odb::dbInst_create $block $port_buffer "[$gate getName]_port_buffer"]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "Scan stitch: chain %2d: %5d flops, from %s to %s" $index [llength $chain] [lindex $chain 0] [lindex $chain end]]
}
set removed 0
foreach net [lsort -unique $ties] {
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[regexp {^TIE} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Scan stitch: $links flops on [llength $chains] chains, $removed tie cells removed"
