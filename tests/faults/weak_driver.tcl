# Deliberate fault: a weak gate on a long net
#
# Plants a deliberate test fault in a copy of the build. The logic gate (no buffer) that drives
# the most loads of the routed database is swapped for its smallest drive, which the change
# stage cannot upsize.

set database [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/route/ilminster_lrc.odb"}]
read_db $database
set block [ord::get_db_block]

# Find the gate with the most loads that has a weaker twin
set chosen ""
set most 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || $loads <= $most} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[string match BUF* $master] || ![regsub {x[0-9a-z]+(_ASAP7_75t_[A-Z]+)$} $master {xp33\1} weaker]} {
    continue
  }
  if {$weaker eq $master || [[ord::get_db] findMaster $weaker] eq "NULL"} {
    continue
  }
  set chosen [list $driver $weaker [$net getName]]
  set most $loads
}
if {$chosen eq ""} {
  puts "fault: no gate with a weaker twin found"
  exit 1
}

# Swap it
lassign $chosen driver weaker net
puts "fault: [$driver getName] on $net ($most loads) from [[$driver getMaster] getName] to $weaker"
$driver swapMaster [[ord::get_db] findMaster $weaker]

# Route its nets again, since the smaller cell has pins of its own
global_route -start_incremental
foreach iterm [$driver getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -verbose 0
write_db $database
