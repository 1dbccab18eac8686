# Hand-off constraints of one mode

# Resolve the port budgets against the routed tree at the slow corner, so the written
# constraints name the reference register and need no helper
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(VIEW_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_DIR)/ilminster_lrc_$::env(VIEW_MODE).sdc
puts "Wrote $::env(VIEW_DIR)/ilminster_lrc_$::env(VIEW_MODE).sdc"
