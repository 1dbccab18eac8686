# Ilminster-LRC layout settings

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)
BUILD_DIR ?= $(PROJECT_DIR)/build

export DESIGN_NAME = ilminster_lrc
export DESIGN_NICKNAME = ilminster_lrc
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/ilminster_lrc.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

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
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 0.769
export CORE_MARGIN = 2
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M7

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/supply_rc.tcl
