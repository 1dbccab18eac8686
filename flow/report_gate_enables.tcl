# SRAM gate enables and inputs at one corner

foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter is_memory] -filter is_clock]
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_clock_pins
set corner $::env(REPORT_CORNER)

# Setup and hold of each SRAM gate's enable
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
set sram_gates {}
foreach gate $gates {
  set output [get_pins -of_objects $gate -filter {direction == output}]
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter {direction == input}] {
    if {[get_property [get_cells -of_objects $load] is_memory]} {
      lappend sram_gates $gate
    }
  }
}
if {[llength $sram_gates] == 0} {
  puts "gate_enables: $corner: no SRAM clock gate found"
  puts "gate_enables: FAIL"
  exit 1
}
set enables [get_pins -of_objects $sram_gates -filter {lib_pin_name == ENA}]
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
foreach {side label} {max setup min hold} {
  set worst 1e30
  set worst_pin ""
  foreach pin $enables {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "gate_enables: %s: %d SRAM gate enables, worst %s slack %.1f ps at %s" $corner [llength $enables] $label \
    [expr {$worst * $to_ps}] $worst_pin]
}
report_checks -path_delay max -through $enables -format full_clock_expanded -digits 1

# Hold at the SRAM inputs, with the larger SRAM hold uncertainty
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter is_memory] -filter {direction == input && !is_clock}]
set worst 1e30
set count 0
foreach pin $sram_inputs {
  set slack [get_property $pin slack_min]
  if {$slack < 0} {
    incr count
  }
  set worst [expr {min($worst, $slack)}]
}
puts [format "gate_enables: %s: SRAM inputs worst hold slack %.1f ps, %d of %d below zero" $corner \
  [expr {$worst * $to_ps}] $count [llength $sram_inputs]]
