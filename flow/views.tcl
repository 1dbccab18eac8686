# Hand-off views of one corner

# Each corner has a session of its own, since a session with several corners gives the
# fast model the slow clock-to-output
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_DB)

# Read the constraints as the integrator will, without the driving cell on the ports, whose
# delay the model would otherwise add to every arc from the clock port
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

# Write the timing model, leaving the clock source's latency to the integrator
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ilminster_lrc_$corner $views/ilminster_lrc_$corner.lib
puts "Wrote $views/ilminster_lrc_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ilminster_lrc.lef
  puts "Wrote $views/ilminster_lrc.lef"
}
