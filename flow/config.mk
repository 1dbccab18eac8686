# Ilminster-LRC layout settings

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)
BUILD_DIR ?= $(PROJECT_DIR)/build

export DESIGN_NAME = ilminster_lrc
export DESIGN_NICKNAME = ilminster_lrc
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/ilminster_lrc.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
# The layout's constraints add hold from scan_en to the functional ones
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/layout.sdc

# Libraries
# The first threshold gives flops and clock buffers; SLVT is left to paths that need it.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline and the pins are those of release 1.0, which was sized for 62% at 1.3 to 1 from its
# synthesis. The core is the span of its rows, and the pins come from its final DEF.
export DIE_AREA = 0 0 208.706 161.419
export CORE_AREA = 2.052 2.16 206.658 159.3
export PIN_TABLE = $(PROJECT_DIR)/flow/pins.csv
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20
export TNS_END_PERCENT = 100

# Pin status for the rest of the flow, and the spare-cell clusters on a grid of columns and rows
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place_prepare.tcl
export SPARE_COLUMNS = 8
export SPARE_ROWS = 5

# Scan chains, stitched by location after global placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# Clock tree: SLVT buffers, the core clock in three branches from a tap at its port and an SRAM
# group for each set of SRAMs that share their writing registers, gates copied to leaf size
export CONSTRAINTS_SDC = $(CONSTRAINTS_DIR)/layout.sdc
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_finish.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 12
export CTS_MAX_SKEW = 20
# The clock stage pads the branches after the tree, so no tree is delayed for hold into it
export CTS_TREE_WAIT = 0
export CLOCK_ROOT_NETS = core_clk ctrl_clk
export CLOCK_BRANCH_NETS = core_clk_west core_clk_array core_clk_sram
export CLOCK_SRAM_GROUPS = 3
export CLOCK_SRAM_GROUP_NETS = $(foreach group,0 1 2,core_clk_sram$(group)_pins core_clk_sram$(group)_registers)
export CLOCK_TREE_NETS = core_clk_west core_clk_array $(CLOCK_SRAM_GROUP_NETS) ctrl_clk
export CLOCK_WEST_UNITS = u_ingest u_stripe_buffer
export CLOCK_ARRAY_UNITS = u_syndrome_array u_reconstruction_array
export CLOCK_TRUNK_SRAM_UNITS = u_drain
export CLOCK_BRANCH_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_TAP_INSET = 4
export CLOCK_TRUNK_STEP = 50
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export CLOCK_SRAM_GATE_CELL = ICGx8DC_ASAP7_75t_SL
export CLOCK_GATE_SINKS = 12
export CLOCK_GATE_SPAN = 8
# Lead of each SRAM group's registers over its SRAM clock pins at SS, ps, at most. Each SRAM is
# clocked through its gate, whose clock pin leads the SRAM pin by the gate's delay, so the lead
# is cut to the spread aim less that delay and less the distance from the group's registers to
# the latest clock pin. The aim stays 6 ps under the clock tree check's 50 ps bound, the most
# that the spread moved between the estimate and extraction.
export SRAM_CLOCK_ADVANCE = 14
export CLOCK_SPREAD_AIM = 44
# The groups' registers are aimed this far ahead of the branches' mean arrival, ps. With gates
# ahead of the SRAMs, the earliest pins are the gates', so the groups are aimed at the mean.
export CLOCK_GROUP_EARLY = 0
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_SL
export CLOCK_DELAY_STEP = 22
export CLOCK_TRIM_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# Timing repair after the tree, at both corners. Hold is repaired after routing, on extracted
# wires, so the tree and global routing stages aim a whole clock period below zero and pad no
# hold path. The SRAM inputs keep a larger hold uncertainty there. Setup is repaired to a margin,
# because the fixed spare clusters cost global placement some slack and repair at a margin of 0
# stops short of the setup target.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = -1000
export SRAM_HOLD_UNCERTAINTY = 18

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_prepare.tcl

# Final report and GDS. The SRAMs have no layout in the kit, so their cells stay empty.
export GDS_ALLOW_EMPTY = fakeram.*
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/supply_rc.tcl
