# Spare gate mapping

# Map the metal-only patch's cones onto the spare kinds alone. The mapper needs a buffer, which the
# patch script turns into a pair of spare inverters.
read_liberty {*}$::env(SPARE_LIBS)
set_dont_use *
unset_dont_use [concat BUFx2_ASAP7_75t_L $::env(SPARE_CELLS)]
set_port_buffer -none

# Keep the inverters that end each port's path
read_rtl -top metal_patch $::env(SPARE_CONES)
link_design metal_patch
set port_inverters [get_cells -quiet port_inverter_*]
puts "Keeping [llength $port_inverters] port inverters"
if {[llength $port_inverters] > 0} {
  set_dont_touch $port_inverters
}

# Map for speed on the patch's own timing
read_sdc $::env(SPARE_SDC)
synthesize -effort high -goal speed
write_netlist -flat $::env(SPARE_MAPPED)
report_cell_usage -flat
report_checks -path_count 8
