# Ilminster-LRC functional mode

# Clocks
create_clock -name core_clk -period 588 [get_ports core_clk]
create_clock -name ctrl_clk -period 1176 [get_ports ctrl_clk]

set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -setup 41 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ctrl_clk}]

# Crossings
# The clocks are phase-aligned, so a crossing is a single-cycle path of 588 ps.
# It carries the control clock's uncertainty in both directions.
set_clock_uncertainty -setup 41 -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup 41 -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 8 -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 -from [get_clocks ctrl_clk] -to [get_clocks core_clk]

# Mode
# Hold scan_en low, so every scan flop captures D and every scan_out gate reads 0
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM views are typical only
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# Resets, south edge
set_input_delay {*}$core_outside -max 300 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ctrl_outside -max 300 [get_ports ctrl_rst_n]
set_input_delay {*}$ctrl_outside -min 0 [get_ports ctrl_rst_n]

# Stream in, west edge
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_outside -max 300 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 300 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Stream out, east edge
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core_outside -max 310 $stream_out
set_output_delay {*}$core_outside -min 0 $stream_out
set_input_delay {*}$core_outside -max 310 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# AXI4-Lite and interrupt, south edge
set lite_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$ctrl_outside -max 700 $lite_in
set_input_delay {*}$ctrl_outside -min 0 $lite_in
set_output_delay {*}$ctrl_outside -max 700 $lite_out
set_output_delay {*}$ctrl_outside -min 0 $lite_out

# Scan, south edge
# Chains 0 to 14 hold core flops and chain 15 the control flops.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 700 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$ctrl_outside -max 700 [get_ports {scan_in[15]}]
set_input_delay {*}$ctrl_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_outside -max 700 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$ctrl_outside -max 700 [get_ports {scan_out[15]}]
set_output_delay {*}$ctrl_outside -min 0 [get_ports {scan_out[15]}]

# scan_in reaches only the SI pins, whose setup arc has no condition on SE, so it stays
# timed although scan_en is 0. The scan budget belongs to shift mode, so drop setup here and keep hold.
set_false_path -setup -from [get_ports {scan_in[*]}]
