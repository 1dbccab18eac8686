# Ilminster-LRC synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Read the slow libraries, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer -none

# Keep every register of the text, so the netlist pairs with the RTL by name
set_register_policy keep
set_keep_registers

# Keep the unit borders, which registers bound, so that cells carry their unit's name
set_keep_hierarchy {*}$::env(SYNTH_UNITS)

# Elaborate
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

# Keep the kit cells that the RTL places: scan output gates and clock gates
set kit_cells [get_cells -hier -filter {ref_name == AND2x2_ASAP7_75t_L || ref_name == ICGx4_ASAP7_75t_L}]
puts "Keeping [llength $kit_cells] scan output gates and clock gates"
set_dont_touch $kit_cells

# Constrain for the functional mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, which the layout gives them
# later by a reference pin. Until then, time the ports from an ideal clock edge.
set_clock_latency 0 [all_clocks]

# Build, keeping the inner stages that guide the equivalence check
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results

# Write the netlist and reports
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.txt
report_cell_usage -flat > $out/cell_usage.rpt
report_checks -path_count 20 > $out/timing.rpt
report_estimate -path_count 20 > $out/estimate.rpt
