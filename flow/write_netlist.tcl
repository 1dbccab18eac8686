# Stage database to netlist

read_db $::env(STAGE_DB)

# Leave out cells without signal pins: taps, fillers and decaps
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(STAGE_VERILOG)
puts "Wrote $::env(STAGE_VERILOG), without [llength $physical_only] cells that have no signal pins"
