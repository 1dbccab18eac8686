# Ilminster-LRC layout constraints

# The functional constraints, with scan_en left free as in shift mode
source [file join $::env(CONSTRAINTS_DIR) func.sdc]
unset_case_analysis [get_ports scan_en]

# Time hold from scan_en to every scan enable, which only shift mode does in sign-off, so that
# timing repair meets it. Setup on these paths is left to shift mode's 10 ns period.
set_input_delay {*}$core_outside -max 700 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ctrl_outside -max 700 -add_delay [get_ports scan_en]
set_input_delay {*}$ctrl_outside -min 0 -add_delay [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# With scan_en free, the scan outputs carry chain data, whose setup is also left to shift mode
set_false_path -setup -to [get_ports {scan_out[*]}]
