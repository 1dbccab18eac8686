# Ilminster-LRC build

TOP := ilminster_lrc
BUILD := build
FLOW_WORK := $(BUILD)/flow
THREADS := 8

# Database that the final stage finishes: from release 1.2 on the layout is made from the RTL, and
# the engineering change stage's database is its last
FINAL_FROM := eco
export CONSTRAINTS_DIR := $(abspath constraints)
RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/base

# Sources, in the order of the design description
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Core clock period of the design description, ns
PERIOD_NS := $(shell python3 -c 'import json; print(next(clock["period_ns"] for clock in json.load(open("design.json"))["clocks"] if clock["port"] == "core_clk"))')
UNIT_MODULES := lrc_ingest lrc_stripe_buffer lrc_matrix_builder lrc_elimination lrc_sequencer \
	lrc_syndrome_array lrc_reconstruction_array lrc_drain lrc_regs

# Slow libraries for synthesis: LVT cells, then the SRAMs' typical views
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach group,AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120,$(ASAP7_LIB)/asap7sc7p5t_$(group).lib.gz) \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram7_128x64.lib
SYNTH_EFFORT := high

# Slow libraries for timing reports, with the SLVT cells that repair may choose
TIMING_LIBS := $(foreach threshold,LVT SLVT,$(foreach group,AO_$(threshold)_SS_nldm_211120 INVBUF_$(threshold)_SS_nldm_220122 OA_$(threshold)_SS_nldm_211120 SIMPLE_$(threshold)_SS_nldm_211120,$(ASAP7_LIB)/asap7sc7p5t_$(group).lib.gz) \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(threshold)_SS_nldm_220123.lib) \
	$(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram7_128x64.lib

# Cells left out everywhere: the platform's list, and the flops that have no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*

include tools/tools.mk
include tools/checks.mk

FLOW_SCRIPTS := flow/config.mk flow/pins.tcl flow/pins.csv flow/macros.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl flow/supply_rc.tcl

.PHONY: all synth floorplan place cts grt route eco final views check FORCE
all: views

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
grt: $(BUILD)/grt/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
final: $(BUILD)/final/$(TOP).gds

# Record a stage's inputs and settings by content. The record is rewritten only when that
# content changes, so a stage is redone only then, whatever the timestamps of its inputs.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Synthesis
$(BUILD)/synth/inputs.sha256: FORCE
	$(call record_inputs,design.json $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk flow/cell_counts.tcl,$(SYNTH_LIBS) $(DONT_USE) $(UNIT_MODULES) $(SYNTH_EFFORT))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	@echo "Synthesizing $(TOP)"
	$(SYNTHESIZE) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	tclsh flow/cell_counts.tcl $@ $(ASAP7_LIB) > $(BUILD)/synth/cells_by_unit.txt
	@cat $(BUILD)/synth/cells_by_unit.txt

# Floorplan: outline, pins, scan flops, macros, taps and power grid
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(TOP).v FORCE
	$(call record_inputs,$(BUILD)/synth/$(TOP).v constraints/func.sdc constraints/layout.sdc $(FLOW_SCRIPTS) flow/write_def.tcl tools/tools.mk,$(DONT_USE))

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha256
	@echo "Floorplanning $(TOP)"
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp constraints/layout.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@
	cp $(RESULTS)/2_floorplan.sdc $(BUILD)/floorplan/$(TOP).sdc
	STAGE_DB=$@ STAGE_DEF=$(BUILD)/floorplan/$(TOP).def $(LAYOUT) flow/write_def.tcl

# Placement, timing-driven at the slow corner
$(BUILD)/place/inputs.sha256: $(BUILD)/floorplan/$(TOP).odb FORCE
	$(call record_inputs,$(BUILD)/floorplan/$(TOP).odb $(BUILD)/floorplan/$(TOP).sdc flow/config.mk flow/place_prepare.tcl flow/pins_placed.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/write_def.tcl flow/report_timing.tcl flow/picture.tcl tools/tools.mk,$(DONT_USE))

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha256
	@echo "Placing $(TOP)"
	mkdir -p $(RESULTS) $(BUILD)/place
	cp $(BUILD)/floorplan/$(TOP).odb $(RESULTS)/2_floorplan.odb
	cp $(BUILD)/floorplan/$(TOP).sdc $(RESULTS)/2_floorplan.sdc
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $@
	STAGE_DB=$@ STAGE_DEF=$(BUILD)/place/$(TOP).def $(LAYOUT) flow/write_def.tcl
	STAGE_DB=$@ REPORT_DIR=$(BUILD)/place TIMING_LIBS="$(TIMING_LIBS)" $(LAYOUT) flow/report_timing.tcl
	STAGE_DEF=$(BUILD)/place/$(TOP).def IMAGE=$(FLOW_WORK)/place.png $(OPEN_LAYOUT) flow/picture.tcl

# Floorplan targets on the placed design where the stages run from the RTL, as from release 1.2 on,
# and on the final layout where it comes from another stage. The final layout holds the tree,
# the repair and the spare cells, so its utilization may reach the final bound of the
# utilization check (62% and 15 points).
CHECK_DEF := $(BUILD)/$(if $(filter eco,$(FINAL_FROM)),place,final)/$(TOP).def
CHECK_UTILIZATION := $(if $(filter eco,$(FINAL_FROM)),61 70,61 77)
check: $(BUILD)/$(if $(filter eco,$(FINAL_FROM)),place/$(TOP).odb,final/$(TOP).gds)
	STAGE_DEF=$(CHECK_DEF) FLOORPLAN_UTILIZATION="$(CHECK_UTILIZATION)" $(OPEN_LAYOUT) flow/check_floorplan.tcl

# Tests: reference model, unit benches, the top-level testbench runs against tb/pending, the workload and the
# throughput runs at four lanes, and the SRAM and register clock gate checks in both simulators
.PHONY: test
test:
	python3 -m pytest -q tests
	tb/unit/run.sh
	PERIOD_NS=$(PERIOD_NS) tb/run.sh verilator
	PERIOD_NS=$(PERIOD_NS) BENCH_LANES=4 tb/run.sh verilator test=workload
	PERIOD_NS=$(PERIOD_NS) BENCH_LANES=4 tb/run.sh verilator test=header_stall test=turnaround test=small_slices
	PERIOD_NS=$(PERIOD_NS) tb/gate_checks.sh verilator
	PERIOD_NS=$(PERIOD_NS) tb/gate_checks.sh simulator

# Clock gate checks of some runs in one simulator, as sign-off's planted gate faults run them
GATE_SIMULATOR := verilator
GATE_RUNS :=
.PHONY: gate-checks
gate-checks:
	PERIOD_NS=$(PERIOD_NS) tb/gate_checks.sh $(GATE_SIMULATOR) $(GATE_RUNS)

# Both corners' libraries for the stage reports: LVT and SLVT cells, then the SRAMs
corner_libs = $(foreach threshold,LVT SLVT,$(foreach group,AO_$(threshold)_$(1)_nldm_211120 INVBUF_$(threshold)_$(1)_nldm_220122 OA_$(threshold)_$(1)_nldm_211120 SIMPLE_$(threshold)_$(1)_nldm_211120,$(ASAP7_LIB)/asap7sc7p5t_$(group).lib.gz) \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(threshold)_$(1)_nldm_220123.lib) \
	$(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram7_128x64.lib
STAGE_REPORT = SLOW_LIBS="$(call corner_libs,SS)" FAST_LIBS="$(call corner_libs,FF)" STAGE_SDC=constraints/layout.sdc
LAYOUT_SCRIPTS := flow/config.mk flow/report_stage.tcl flow/write_def.tcl tools/tools.mk

# Setup slack that global routing must reach before detailed routing starts: 5% of the core
# clock period below zero, in ps
ROUTE_MIN_SLACK := $(shell python3 -c 'print(round(-0.05 * $(PERIOD_NS) * 1000, 1))')

# Clock tree, then setup and hold repair at both corners
CTS_SCRIPTS := flow/clock_prepare.tcl flow/clock_finish.tcl flow/scan_order.tcl constraints/func.sdc constraints/layout.sdc
$(BUILD)/cts/inputs.sha256: $(BUILD)/place/$(TOP).odb FORCE
	$(call record_inputs,$(BUILD)/place/$(TOP).odb $(BUILD)/floorplan/$(TOP).sdc $(LAYOUT_SCRIPTS) $(CTS_SCRIPTS),$(DONT_USE))

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha256
	@echo "Building the clock tree of $(TOP)"
	mkdir -p $(RESULTS) $(BUILD)/cts
	cp $(BUILD)/place/$(TOP).odb $(RESULTS)/3_place.odb
	cp $(BUILD)/floorplan/$(TOP).sdc $(RESULTS)/3_place.sdc
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $@
	cp $(RESULTS)/4_cts.sdc $(BUILD)/cts/$(TOP).sdc
	STAGE_DB=$@ STAGE_DEF=$(BUILD)/cts/$(TOP).def $(LAYOUT) flow/write_def.tcl
	STAGE=cts STAGE_DB=$@ PARASITICS=placement REPORT_DIR=$(BUILD)/cts $(STAGE_REPORT) $(LAYOUT) flow/report_stage.tcl

# Global routing with repair on its parasitics. It stops on overflow, and here on setup slack
# too far below zero for detailed routing to be worth its time.
$(BUILD)/grt/inputs.sha256: $(BUILD)/cts/$(TOP).odb FORCE
	$(call record_inputs,$(BUILD)/cts/$(TOP).odb $(BUILD)/cts/$(TOP).sdc $(LAYOUT_SCRIPTS) flow/route_prepare.tcl,$(DONT_USE) $(ROUTE_MIN_SLACK))

$(BUILD)/grt/$(TOP).odb: $(BUILD)/grt/inputs.sha256
	@echo "Routing $(TOP) globally"
	mkdir -p $(RESULTS) $(BUILD)/grt
	cp $(BUILD)/cts/$(TOP).odb $(RESULTS)/4_cts.odb
	cp $(BUILD)/cts/$(TOP).sdc $(RESULTS)/4_cts.sdc
	$(ORFS) do-5_1_grt
	cp $(FLOW_WORK)/reports/asap7/$(TOP)/base/congestion*.rpt $(BUILD)/grt/ 2>/dev/null || true
	STAGE=grt STAGE_DB=$(RESULTS)/5_1_grt.odb PARASITICS=global REPORT_DIR=$(BUILD)/grt MIN_SETUP_SLACK=$(ROUTE_MIN_SLACK) \
		$(STAGE_REPORT) $(LAYOUT) flow/report_stage.tcl
	cp $(RESULTS)/5_1_grt.sdc $(BUILD)/grt/$(TOP).sdc
	cp $(RESULTS)/5_1_grt.odb $@

# Detailed routing and filler cells
$(BUILD)/route/inputs.sha256: $(BUILD)/grt/$(TOP).odb FORCE
	$(call record_inputs,$(BUILD)/grt/$(TOP).odb $(BUILD)/grt/$(TOP).sdc $(LAYOUT_SCRIPTS),$(DONT_USE))

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha256
	@echo "Routing $(TOP) in detail"
	mkdir -p $(RESULTS) $(BUILD)/route
	cp $(BUILD)/grt/$(TOP).odb $(RESULTS)/5_1_grt.odb
	cp $(BUILD)/grt/$(TOP).sdc $(RESULTS)/5_1_grt.sdc
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_WORK)/reports/asap7/$(TOP)/base/5_route_drc.rpt $(BUILD)/route/router_drc.rpt
	@test ! -s $(BUILD)/route/router_drc.rpt || { echo "The router left markers in $(BUILD)/route/router_drc.rpt"; exit 1; }
	cp $(RESULTS)/5_route.sdc $(BUILD)/route/$(TOP).sdc
	cp $(RESULTS)/5_route.odb $@
	STAGE_DB=$@ STAGE_DEF=$(BUILD)/route/$(TOP).def $(LAYOUT) flow/write_def.tcl
	STAGE=route STAGE_DB=$@ PARASITICS=extracted REPORT_DIR=$(BUILD)/route $(STAGE_REPORT) $(LAYOUT) flow/report_stage.tcl

# Engineering change on the routed layout: hold repair on extracted wires, with the kit's hold
# delay cells allowed for it alone, then the buffers over the kit's 320 ps slew limit at SS
# upsized; the changed cells are legalized alone and their nets routed again. The slew margin
# covers the difference between the layout's extraction and sign-off's. The hold margin is added
# to the constraints' hold uncertainty of the clocks and their crossings, and the repair aims just
# under zero, because a repair margin above zero also pads the ends that meet it narrowly: at
# 588 ps that took 1,547 delay cells for a 2 ps margin, against about 430 for 4 ps this way.
# Sign-off has timed port inputs up to 2.2 ps below the repair's estimate at FF, where the repair
# reads both corners in one session, so a 6 ps margin keeps the +3 ps of final hold that the
# release asks for.
ECO_HOLD_MARGIN := 6
ECO_SETUP_MARGIN := 30
CLOCK_HOLD_UNCERTAINTY := $(shell sed -n 's/^set_clock_uncertainty -hold \([0-9.]*\) \[get_clocks {core_clk ctrl_clk}\]$$/\1/p' constraints/func.sdc)
$(if $(CLOCK_HOLD_UNCERTAINTY),,$(error The clocks' hold uncertainty is not found in constraints/func.sdc))
ECO_HOLD_CELLS := $(foreach size,1 2 3 4,*/HB$(size)xp67_ASAP7_75t_L)
SRAM_HOLD_UNCERTAINTY := $(shell sed -n 's/^export SRAM_HOLD_UNCERTAINTY = *//p' flow/config.mk)
ECO_SLEW_LIMIT := 320
ECO_CLOCK_PADS := core_clk_west_*_delay* core_clk_array_*_delay* core_clk_sram*_trunk*_delay*
ECO_CLOCK_TRIM_BUFFERS := $(shell sed -n 's/^export CLOCK_TRIM_BUFFERS = *//p' flow/config.mk)
ECO_SLEW_MARGIN := 0.05
FILL_CELL_NAMES := $(foreach threshold,L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(threshold)))
$(BUILD)/eco/inputs.sha256: $(BUILD)/route/$(TOP).odb FORCE
	$(call record_inputs,$(BUILD)/route/$(TOP).odb $(LAYOUT_SCRIPTS) flow/eco.tcl constraints/func.sdc constraints/layout.sdc,$(DONT_USE) \
		$(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(CLOCK_HOLD_UNCERTAINTY) $(ECO_HOLD_CELLS) $(SRAM_HOLD_UNCERTAINTY) $(ECO_SLEW_LIMIT) $(ECO_SLEW_MARGIN) $(ECO_CLOCK_PADS) $(ECO_CLOCK_TRIM_BUFFERS))

$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/inputs.sha256
	@echo "Changing the routed layout of $(TOP)"
	mkdir -p $(BUILD)/eco
	STAGE_DB=$(BUILD)/route/$(TOP).odb ECO_DB=$(BUILD)/eco/$(TOP).new.odb REPORT_DIR=$(BUILD)/eco \
		DONT_USE="$(DONT_USE)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) CLOCK_HOLD_UNCERTAINTY=$(CLOCK_HOLD_UNCERTAINTY) \
		ECO_HOLD_CELLS="$(ECO_HOLD_CELLS)" \
		SRAM_HOLD_UNCERTAINTY=$(SRAM_HOLD_UNCERTAINTY) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
		ECO_FILL_CELLS="$(FILL_CELL_NAMES)" ECO_CLOCK_PADS="$(ECO_CLOCK_PADS)" ECO_CLOCK_TRIM_BUFFERS="$(ECO_CLOCK_TRIM_BUFFERS)" \
		$(STAGE_REPORT) $(LAYOUT) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 || { grep '^ECO' $(BUILD)/eco/eco.log; tail -20 $(BUILD)/eco/eco.log; exit 1; }
	grep '^ECO' $(BUILD)/eco/eco.log
	mv $(BUILD)/eco/$(TOP).new.odb $@

FINAL_DB := $(BUILD)/$(FINAL_FROM)/$(TOP).odb
FINAL_SDC := $(BUILD)/$(if $(filter eco,$(FINAL_FROM)),route,$(FINAL_FROM))/$(TOP).sdc

# Final database, DEF, netlist, parasitics and GDS
$(BUILD)/final/inputs.sha256: $(FINAL_DB) FORCE
	$(call record_inputs,$(FINAL_DB) $(FINAL_SDC) $(LAYOUT_SCRIPTS) flow/supply_rc.tcl flow/picture.tcl,$(DONT_USE))

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/inputs.sha256
	@echo "Finishing $(TOP)"
	mkdir -p $(RESULTS) $(BUILD)/final
	cp $(FINAL_DB) $(RESULTS)/5_route.odb
	cp $(FINAL_SDC) $(RESULTS)/5_route.sdc
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.odb $(BUILD)/final/$(TOP).odb
	cp $(RESULTS)/6_final.def $(BUILD)/final/$(TOP).def
	cp $(RESULTS)/6_final.v $(BUILD)/final/$(TOP).v
	cp $(RESULTS)/6_final.spef $(BUILD)/final/$(TOP).spef
	cp $(RESULTS)/6_final.sdc $(BUILD)/final/$(TOP).sdc
	STAGE_DEF=$(BUILD)/final/$(TOP).def IMAGE=$(BUILD)/final/$(TOP).png $(OPEN_LAYOUT) flow/picture.tcl
	cp $(RESULTS)/6_final.gds $@


# Hand-off views: layout, abstract, a timing model per corner, netlist, parasitics and constraints per mode
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow fast typical
view_libs = $(call corner_libs,$(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT)))
VIEWS_FROM := $(BUILD)/final
views: $(VIEWS_FROM)/$(TOP).gds flow/views.tcl flow/views_sdc.tcl
	@echo "Writing the hand-off views of $(TOP)"
	mkdir -p $(VIEWS)
	cp $(VIEWS_FROM)/$(TOP).gds $(VIEWS_FROM)/$(TOP).def $(VIEWS_FROM)/$(TOP).v $(VIEWS_FROM)/$(TOP).spef $(VIEWS)/
	grep -v '^set_driving_cell' constraints/func.sdc > $(VIEWS)/model.sdc
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) VIEW_LIBS="$(call view_libs,$(corner))" VIEW_DIR=$(VIEWS) \
		VIEW_SDC=$(VIEWS)/model.sdc STAGE_DB=$(VIEWS_FROM)/$(TOP).odb STAGE_SPEF=$(VIEWS_FROM)/$(TOP).spef \
		$(LAYOUT) flow/views.tcl &&) true
	$(foreach mode,func shift,VIEW_MODE=$(mode) VIEW_LIBS="$(call view_libs,slow)" VIEW_DIR=$(VIEWS) \
		STAGE_DB=$(VIEWS_FROM)/$(TOP).odb STAGE_SPEF=$(VIEWS_FROM)/$(TOP).spef $(LAYOUT) flow/views_sdc.tcl &&) true
	rm $(VIEWS)/model.sdc
	ls -l $(VIEWS)

# Release 1.5 was a metal-only change of the release 1.4 layout, made by patches in eco/ and the
# flow/metal_* scripts. Its rules run at commit d6d592f. From release 1.6 on, the RTL holds the
# change and the layout is made from it, so those files stay in the tree outside the build.

# Own checks on the final layout. Each check runs, and the target fails if any failed.
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram7_128x64.lef
SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv
CHECKS := $(BUILD)/checks
FINAL := $(BUILD)/final/$(TOP)
OWN_CHECKS := check-clock-func check-clock-shift check-accumulator-loops check-vt check-utilization check-scan check-reset-rtl check-reset-netlist \
	check-hold-cells

# Utilization of cells, taps and macros at the end, against the outline's starting 62%. The tree,
# gate copies, hold buffers and repair add up to 15% of that, which the floorplan leaves room for.
FINAL_UTILIZATION_TOLERANCE := 15

.PHONY: checks $(OWN_CHECKS)
checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

check-clock-func check-clock-shift: check-clock-%: $(FINAL).gds
	CLOCK_TREE_DEF=$(FINAL).def CLOCK_TREE_LEFS="$(LAYOUT_LEFS)" CLOCK_TREE_SDC=constraints/$*.sdc \
	CLOCK_TREE_CORNERS="slow fast typical" CLOCK_TREE_LIBS_slow="$(call corner_libs,SS)" \
	CLOCK_TREE_LIBS_fast="$(call corner_libs,FF)" CLOCK_TREE_LIBS_typical="$(call corner_libs,TT)" \
	CLOCK_TREE_SPEF_slow=$(FINAL).spef CLOCK_TREE_SPEF_fast=$(FINAL).spef CLOCK_TREE_SPEF_typical=$(FINAL).spef \
	CLOCK_TREE_OUT=$(CHECKS)/clock_tree $(OPEN_TOOL) -no_init -no_splash -exit checks/clock_tree.tcl

# Arrivals of each SRAM group at every corner from the clock tree check's tables: gates, SRAM
# pins and registers, the gates' delay and the lead
.PHONY: clock-groups
clock-groups: check-clock-func
	python3 flow/clock_groups.py $(FINAL).def $(foreach corner,slow fast typical,$(corner)=$(CHECKS)/clock_tree/func_$(corner)_arrivals.txt) \
		| tee $(CHECKS)/clock_groups.txt

# Setup and hold of the SRAM gates' enables and hold at the SRAM inputs, at each corner
.PHONY: gate-enables
gate-enables: $(FINAL).gds
	mkdir -p $(CHECKS)
	grep -v '^set_driving_cell' $(FINAL).sdc > $(CHECKS)/gate_enables.sdc
	$(foreach corner,SS TT FF,REPORT_CORNER=$(corner) REPORT_LIBS="$(call corner_libs,$(corner))" STAGE_DB=$(FINAL).odb \
		STAGE_SDC=$(CHECKS)/gate_enables.sdc STAGE_SPEF=$(FINAL).spef SRAM_HOLD_UNCERTAINTY=$(SRAM_HOLD_UNCERTAINTY) \
		$(LAYOUT) flow/report_gate_enables.tcl > $(CHECKS)/gate_enables_$(corner).txt &&) true
	grep -h '^gate_enables:' $(foreach corner,SS TT FF,$(CHECKS)/gate_enables_$(corner).txt)

# Setup slack at SS and hold slack at FF of a stage by path class: arithmetic, control, port
# paths, crossings, gate enables and SRAM paths, each class's worst path in a report beside it
CLASS_STAGE := cts
CLASS_SETUP_LIMIT := 102
CLASS_HOLD_LIMIT := 2
CLASS_SPEF = $(if $(filter final,$(CLASS_STAGE)),$(FINAL).spef)
CLASS_DB = $(if $(filter final,$(CLASS_STAGE)),$(FINAL).odb,$(BUILD)/$(CLASS_STAGE)/$(TOP).odb)
.PHONY: path-classes
path-classes: $(if $(filter final,$(CLASS_STAGE)),$(FINAL).gds,$(CLASS_DB))
	mkdir -p $(CHECKS)/path_classes_$(CLASS_STAGE)
	REPORT_CORNER=SS REPORT_SIDE=max REPORT_LIMIT=$(CLASS_SETUP_LIMIT) REPORT_LIBS="$(call corner_libs,SS)" \
		STAGE_DB=$(CLASS_DB) STAGE_SPEF=$(CLASS_SPEF) STAGE_SDC=constraints/func.sdc REPORT_DIR=$(CHECKS)/path_classes_$(CLASS_STAGE) \
		SRAM_HOLD_UNCERTAINTY=$(SRAM_HOLD_UNCERTAINTY) $(LAYOUT) flow/report_classes.tcl > $(CHECKS)/path_classes_$(CLASS_STAGE)/setup.log
	REPORT_CORNER=FF REPORT_SIDE=min REPORT_LIMIT=$(CLASS_HOLD_LIMIT) REPORT_LIBS="$(call corner_libs,FF)" \
		STAGE_DB=$(CLASS_DB) STAGE_SPEF=$(CLASS_SPEF) STAGE_SDC=constraints/func.sdc REPORT_DIR=$(CHECKS)/path_classes_$(CLASS_STAGE) \
		SRAM_HOLD_UNCERTAINTY=$(SRAM_HOLD_UNCERTAINTY) $(LAYOUT) flow/report_classes.tcl > $(CHECKS)/path_classes_$(CLASS_STAGE)/hold.log
	cat $(CHECKS)/path_classes_$(CLASS_STAGE)/classes_setup_SS.txt $(CHECKS)/path_classes_$(CLASS_STAGE)/classes_hold_FF.txt

# The 1.45 GHz grade on the same layout: setup by class at SS with the functional constraints
# at the slower periods, and the power of sign-off's instance table with every internal and
# switching part scaled by the ratio of the periods and the SRAM figures of that grade. The
# workload's activity per cycle does not depend on the period, so only the rate changes.
SLOWER_CORE_PERIOD := 690
SLOWER_CTRL_PERIOD := 1380
SLOWER_SRAM_MW := fakeram_256x64=2.0 fakeram7_128x64=1.2
SLOWER_SETUP_LIMIT := 250
POWER_SRAM_MW := fakeram_256x64=2.35 fakeram7_128x64=1.41
CORE_PERIOD_FROM_SDC = $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' constraints/func.sdc)
.PHONY: slower-grade
slower-grade: $(FINAL).gds
	mkdir -p $(CHECKS)/slower_grade
	sed -e 's/^\(create_clock -name core_clk -period\) [0-9.]* /\1 $(SLOWER_CORE_PERIOD) /' \
		-e 's/^\(create_clock -name ctrl_clk -period\) [0-9.]* /\1 $(SLOWER_CTRL_PERIOD) /' \
		constraints/func.sdc > $(CHECKS)/slower_grade/func.sdc
	grep -q '^create_clock -name core_clk -period $(SLOWER_CORE_PERIOD) ' $(CHECKS)/slower_grade/func.sdc
	grep -q '^create_clock -name ctrl_clk -period $(SLOWER_CTRL_PERIOD) ' $(CHECKS)/slower_grade/func.sdc
	REPORT_CORNER=SS REPORT_SIDE=max REPORT_LIMIT=$(SLOWER_SETUP_LIMIT) REPORT_LIBS="$(call corner_libs,SS)" \
		STAGE_DB=$(FINAL).odb STAGE_SPEF=$(FINAL).spef STAGE_SDC=$(CHECKS)/slower_grade/func.sdc \
		REPORT_DIR=$(CHECKS)/slower_grade SRAM_HOLD_UNCERTAINTY=$(SRAM_HOLD_UNCERTAINTY) \
		$(LAYOUT) flow/report_classes.tcl > $(CHECKS)/slower_grade/setup.log
	python3 flow/power_breakdown.py $(DROP_SIGNOFF)/power/instances.tsv --macro-mw $(SLOWER_SRAM_MW) \
		--dynamic-scale $$(python3 -c 'print($(CORE_PERIOD_FROM_SDC) / $(SLOWER_CORE_PERIOD))') > $(CHECKS)/slower_grade/power.txt
	python3 flow/power_breakdown.py $(DROP_SIGNOFF)/power/instances.tsv --macro-mw $(POWER_SRAM_MW) > $(CHECKS)/slower_grade/power_signoff_period.txt
	cat $(CHECKS)/slower_grade/classes_setup_SS.txt
	sed -n '/^total/p;/^SRAM power/p' $(CHECKS)/slower_grade/power_signoff_period.txt $(CHECKS)/slower_grade/power.txt

# Setup of every Horner and multiply-accumulate loop at SS, with the lane count from the RTL's top
LANES := $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/$(TOP).sv)
ACCUMULATOR_LOOPS := checks/accumulator_loops.tcl
check-accumulator-loops: $(FINAL).gds
	LOOP_DB=$(FINAL).odb LOOP_SDC=$(FINAL).sdc LOOP_SPEF=$(FINAL).spef LOOP_LIBS="$(call corner_libs,SS)" \
	LOOP_LANES=$(LANES) LOOP_REPORT=$(CHECKS)/accumulator_loops.txt $(LAYOUT) $(ACCUMULATOR_LOOPS)

check-vt: $(FINAL).gds
	python3 checks/vt_share.py $(FINAL).v

check-utilization: $(FINAL).gds
	python3 checks/utilization.py $(FINAL).def $(LAYOUT_LEFS) --utilization 62 --aspect 1.3 --tolerance $(FINAL_UTILIZATION_TOLERANCE)

check-scan: $(FINAL).gds
	python3 checks/scan_shift/scan_shift.py $(FINAL).v --models $(SRAM_MODELS) --out $(CHECKS)/scan_shift

CHECK_DESIGN := design.json
check-reset-rtl: $(CHECK_DESIGN)
	python3 checks/reset_x/reset_x.py rtl --design $(CHECK_DESIGN) --out $(CHECKS)/reset_x

check-reset-netlist: $(FINAL).gds
	python3 checks/reset_x/reset_x.py netlist $(FINAL).v --out $(CHECKS)/reset_x

# Hold repair cells of the final layout, buffers and delay cells, counted by the endpoint that
# each one delays and held to the plan's limit
HOLD_CELL_LIMIT := 1600
.PHONY: hold-buffers
hold-buffers: check-hold-cells
check-hold-cells: $(FINAL).gds
	HOLD_BUFFERS_DB=$(FINAL).odb HOLD_BUFFERS_OUT=$(CHECKS)/hold_buffers.txt HOLD_BUFFERS_LIMIT=$(HOLD_CELL_LIMIT) \
		$(LAYOUT) checks/hold_buffers.tcl

# Pictures of the final layout: cells by unit, the clock tree and the power grid
PICTURES := $(BUILD)/pictures
PICTURE_WIDTH := 800
PICTURE_UNITS := $(patsubst lrc_%,u_%,$(UNIT_MODULES)) spare_=spare\ cells
.PHONY: pictures
pictures: $(FINAL).gds flow/picture_units.py flow/pictures.tcl
	mkdir -p $(PICTURES)
	python3 flow/picture_units.py $(FINAL).def --lef $(LAYOUT_LEFS) --unit $(PICTURE_UNITS) \
		--width $(PICTURE_WIDTH) --out $(PICTURES)/units.png
	$(foreach picture,clock grid,STAGE_DEF=$(FINAL).def PICTURE=$(picture) PICTURE_WIDTH=$(PICTURE_WIDTH) \
		IMAGE=$(PICTURES)/$(picture).png $(OPEN_LAYOUT) flow/pictures.tcl &&) true
	ls -l $(PICTURES)

# Static drop map of each rail from a sign-off run's voltage files, on one colour scale
DROP_SIGNOFF := $(BUILD)/signoff/ilminster_lrc
.PHONY: drop-maps
drop-maps: flow/drop_map.py
	mkdir -p $(PICTURES)
	$(foreach rail,VDD VSS,python3 flow/drop_map.py $(DROP_SIGNOFF)/ir/$(rail).voltage.csv --def $(FINAL).def \
		--lef $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram7_128x64.lef --width $(PICTURE_WIDTH) \
		--out $(PICTURES)/drop_$(rail).png &&) true

# Power grid connections by rail: wires and vias per layer, pins, taps and macro supply stripes
.PHONY: grid-report
grid-report: $(FINAL).gds flow/grid_report.tcl
	mkdir -p $(CHECKS)
	STAGE_DEF=$(FINAL).def GRID_REPORT=$(CHECKS)/grid_report.txt $(OPEN_LAYOUT) flow/grid_report.tcl > $(CHECKS)/grid_report.log
	cat $(CHECKS)/grid_report.txt

# Netlist of the last stage that changes cells, the engineering change stage. Fill and the GDS
# merge add none, so the final netlist differs from this one only in its header.
LAST_NETLIST := $(BUILD)/$(FINAL_FROM)/$(TOP).v
$(BUILD)/$(FINAL_FROM)/netlist.sha256: $(FINAL_DB) FORCE
	$(call record_inputs,$(FINAL_DB) flow/write_netlist.tcl tools/tools.mk,)

$(LAST_NETLIST): $(BUILD)/$(FINAL_FROM)/netlist.sha256
	STAGE_DB=$(FINAL_DB) STAGE_VERILOG=$@ $(LAYOUT) flow/write_netlist.tcl

# Run one layout script, such as a test that changes a copy of a stage database
.PHONY: layout-script
layout-script:
	$(LAYOUT) $(SCRIPT)

# Equivalence of the last netlist with the RTL, scan held off, through the synthesized netlist
.PHONY: equivalence
equivalence: $(LAST_NETLIST)
	$(EQUIVALENCE) $(LAST_NETLIST) $(BUILD)/synth/$(TOP).v $(BUILD)/synth/stages $(BUILD)/equivalence $(call corner_libs,SS)

# Equivalence of the RTL with release 1.2's, through a synthesis of each, scan held off. The
# equivalence checker compares the SRAM clock pins, so the release 1.3 gates fail it until they are
# joined back to core_clk, and the port comparison in simulation stands in for that step.
RELEASE_1_2_RTL := 83de101
RELEASE_1_2_TREE := $(BUILD)/release_1_2_tree
.PHONY: equivalence-releases check-release-diff
equivalence-releases: $(BUILD)/synth/$(TOP).v
	rm -rf $(RELEASE_1_2_TREE)
	mkdir -p $(RELEASE_1_2_TREE)
	git archive $(RELEASE_1_2_RTL) | tar -x -C $(RELEASE_1_2_TREE)
	$(MAKE) --no-print-directory -C $(RELEASE_1_2_TREE) synth THREADS=$(THREADS)
	$(EQUIVALENCE_RELEASES) $(RELEASE_1_2_TREE) . $(BUILD)/equivalence_releases $(call corner_libs,SS)

# Every output port of the RTL against release 1.2's at every rising clock edge, in the testbench
check-release-diff:
	python3 checks/release_diff/release_diff.py --reference $(RELEASE_1_2_RTL) --out $(CHECKS)/release_diff
	python3 checks/release_diff/release_diff.py --reference $(RELEASE_1_2_RTL) --out $(CHECKS)/release_diff --simulator simulator

# Older releases, each rebuilt byte for byte from a copy of its build inputs. The copy takes the
# files of the release's manifest from the checkout, and two reverse patches recreate whole every
# one of them that has changed since the release, so that no later change reaches it. The
# copy's own make rebuilds the release, and its final DEF and netlist are checked against the
# release's checksums. The layout tool repeats a layout byte for byte only at 8 threads.
RELEASE_THREADS := 8
RELEASES := 1_1 1_2 1_3

# Release 1.1: the copy rebuilds the release 1.0 start, checks it against eco/release_1_0.md5 and
# runs the change stage on it
RELEASE_1_1 := $(BUILD)/release_1_1
RELEASE_1_1_COMMIT := 6539047
RELEASE_1_1_INPUTS := Makefile design.json constraints flow rtl tools eco checks/netlist.py
RELEASE_1_1_MANIFEST := eco/release_1_1_inputs.sha256
RELEASE_1_1_PATCH := eco/release_1_1_inputs.patch
RELEASE_1_1_TOOLS_PATCH := tools/release_1_1.patch
RELEASE_1_1_CHECKSUMS := eco/release_1_1.md5

# Release 1.2: the copy lays the release 1.2 RTL out from synthesis to GDS
RELEASE_1_2 := $(BUILD)/release_1_2
RELEASE_1_2_COMMIT := 83de101
RELEASE_1_2_INPUTS := Makefile design.json constraints flow rtl tools/checks.mk tools/synth.tcl tools/tools.mk
RELEASE_1_2_MANIFEST := eco/release_1_2_inputs.sha256
RELEASE_1_2_PATCH := eco/release_1_2_inputs.patch
RELEASE_1_2_TOOLS_PATCH := tools/release_1_2.patch
RELEASE_1_2_CHECKSUMS := eco/release_1_2.md5

# Release 1.3: the copy lays the release 1.3 RTL out from synthesis to GDS at 690 ps, with the
# functional constraints and design description of its commit
RELEASE_1_3 := $(BUILD)/release_1_3
RELEASE_1_3_COMMIT := 45aba9c
RELEASE_1_3_INPUTS := Makefile design.json constraints flow rtl tools/checks.mk tools/synth.tcl tools/tools.mk
RELEASE_1_3_MANIFEST := eco/release_1_3_inputs.sha256
RELEASE_1_3_PATCH := eco/release_1_3_inputs.patch
RELEASE_1_3_TOOLS_PATCH := tools/release_1_3.patch
RELEASE_1_3_CHECKSUMS := eco/release_1_3.md5

# Manifest files found in the checkout, and those that the patches recreate
release_patches = $(RELEASE_$(1)_PATCH) $(RELEASE_$(1)_TOOLS_PATCH)
release_files = $(wildcard $(shell awk '!/^#/ { print $$2 }' $(RELEASE_$(1)_MANIFEST)))
release_recreated = $(shell sed -n 's/^diff --git \([^ ]*\) .*/\1/p' $(call release_patches,$(1)))

RELEASE_SOURCES := $(foreach release,$(RELEASES),$(RELEASE_$(release))/source/Makefile)
$(RELEASE_SOURCES:/Makefile=.sha256): $(BUILD)/release_%/source.sha256: FORCE
	$(call record_inputs,$(RELEASE_$*_MANIFEST) $(call release_patches,$*) $(call release_files,$*),)

# Copy, patch and check in a folder of its own, which a failed step removes, so that no copy is
# left behind
$(RELEASE_SOURCES): $(BUILD)/release_%/source/Makefile: $(BUILD)/release_%/source.sha256
	@echo "Copying the release $(subst _,.,$*) build inputs to $(@D)"
	rm -rf $(@D) $(@D).new
	mkdir -p $(@D).new
	@trap 'rm -rf $(@D).new' EXIT; set -e; \
	cp --parents $(filter-out $(call release_recreated,$*),$(call release_files,$*)) $(@D).new/; \
	$(foreach patch,$(shell grep -l '^diff --git' $(call release_patches,$*)),patch -p0 -s --batch -d $(@D).new -i $(abspath $(patch));) \
	(cd $(@D).new && sha256sum --check --strict --quiet $(abspath $(RELEASE_$*_MANIFEST))) \
		|| { echo "The copy differs from the release $(subst _,.,$*) build inputs: a file that $(call release_patches,$*) do not recreate has changed since release $(subst _,.,$*). Run make release-patch to write the patches again."; exit 1; }; \
	mv $(@D).new $(@D)

# Make puts the variables of its command line into the environment as well as into MAKEFLAGS, so
# both are cleared for the copy's make, where they would override the release's settings. The
# variables that these makefiles export are cleared too, so that a later export cannot reach a
# release that does not set it.
COMMAND_LINE_VARIABLES = $(strip $(foreach variable,$(.VARIABLES),$(if $(filter command line,$(origin $(variable))),$(variable))))
EXPORTED_VARIABLES = $(shell sed -n 's/^export  *\([A-Za-z0-9_]*\).*/\1/p' $(MAKEFILE_LIST))
RELEASE_MAKE = env $(addprefix -u ,$(COMMAND_LINE_VARIABLES) $(EXPORTED_VARIABLES)) $(MAKE) --no-print-directory
release-1-0-check release-1-1 release-1-2 release-1-3: MAKEOVERRIDES :=

# Compare a rebuilt release's final DEF and netlist with its checksums
define release_check
	@cd $(RELEASE_$(1)) && md5sum --check --strict $(abspath $(RELEASE_$(1)_CHECKSUMS)) \
		|| { echo "The rebuilt release $(subst _,.,$(1)) differs from the release $(subst _,.,$(1)) layout"; exit 1; }
	@echo "The rebuilt release $(subst _,.,$(1)) equals the release $(subst _,.,$(1)) layout"
endef

# Rebuild the older releases one after the other, each at the threads that repeat it
.PHONY: releases release-1-1 release-1-2 release-1-3 release-1-0-check release-1-1-check release-1-2-check release-1-3-check
releases:
	@started=$$(date +%s); status=0; \
	for release in $(subst _,-,$(RELEASES)); do \
	  $(MAKE) --no-print-directory release-$$release || { status=1; break; }; \
	done; \
	echo "make releases took $$(( $$(date +%s) - started )) s"; \
	exit $$status

release-1-1: $(RELEASE_1_1)/source/Makefile
	@echo "Rebuilding release 1.1 in $(RELEASE_1_1), on the release 1.0 start in $(RELEASE_1_1)/start"
	$(RELEASE_MAKE) -C $(RELEASE_1_1)/source BUILD=$(abspath $(RELEASE_1_1)) THREADS=$(RELEASE_THREADS) \
		final $(abspath $(RELEASE_1_1))/change/$(TOP).v
	$(call release_check,1_1)

release-1-2: $(RELEASE_1_2)/source/Makefile
	@echo "Rebuilding release 1.2 in $(RELEASE_1_2)"
	$(RELEASE_MAKE) -C $(RELEASE_1_2)/source BUILD=$(abspath $(RELEASE_1_2)) THREADS=$(RELEASE_THREADS) final
	$(call release_check,1_2)

release-1-3: $(RELEASE_1_3)/source/Makefile
	@echo "Rebuilding release 1.3 in $(RELEASE_1_3)"
	$(RELEASE_MAKE) -C $(RELEASE_1_3)/source BUILD=$(abspath $(RELEASE_1_3)) THREADS=$(RELEASE_THREADS) final
	$(call release_check,1_3)

# Compare the rebuilt start with the checksums of release 1.0, in the release 1.1 copy
release-1-0-check:
	@$(RELEASE_MAKE) -C $(RELEASE_1_1)/source BUILD=$(abspath $(RELEASE_1_1)) start-check

release-1-1-check:
	$(call release_check,1_1)

release-1-2-check:
	$(call release_check,1_2)

release-1-3-check:
	$(call release_check,1_3)

# Write a release's manifest and reverse patches from the git history. The manifest holds every
# file that the release build reads, with the rest of their folders, as it was at the release
# commit. The patches recreate each of them that differs in the checkout, or is gone, from an
# empty file, so that they apply whatever changed in the file since: the tool files' patch lives
# with them in tools/, the other in eco/.
EMPTY_TREE := 4b825dc642cb6eb9a060e54bf8d69288fbee4904
define write_release_patch
	@git cat-file -e $(RELEASE_$(1)_COMMIT)^{commit} 2>/dev/null || { echo "Commit $(RELEASE_$(1)_COMMIT) of release \
		$(subst _,.,$(1)) is not in this checkout's history. make release-patch needs a clone with the whole history."; exit 1; }
	git ls-tree -r --name-only $(RELEASE_$(1)_COMMIT) -- $(RELEASE_$(1)_INPUTS) | while read -r path; do \
	  echo "$$(git show $(RELEASE_$(1)_COMMIT):$$path | sha256sum | cut -d ' ' -f 1)  $$path"; \
	done > $(RELEASE_$(1)_MANIFEST)
	changed=$$(git diff --name-only --no-renames --diff-filter=DMT $(RELEASE_$(1)_COMMIT) -- $(RELEASE_$(1)_INPUTS)); \
	for part in eco tools; do \
	  if [ $$part = tools ]; then files=$$(echo "$$changed" | grep '^tools/'); out=$(RELEASE_$(1)_TOOLS_PATCH); \
	  else files=$$(echo "$$changed" | grep -v '^tools/'); out=$(RELEASE_$(1)_PATCH); fi; \
	  { echo "Release $(subst _,.,$(1)) build inputs that differ from commit $(RELEASE_$(1)_COMMIT), each recreated whole, for patch -p0"; \
	    echo "in a copy without them. Generated by make release-patch with git diff from the empty tree."; echo; \
	    if [ -n "$$files" ]; then git -c core.quotepath=off diff --no-color --no-ext-diff --full-index --no-prefix \
	      $(EMPTY_TREE) $(RELEASE_$(1)_COMMIT) -- $$files; fi; } > $$out; \
	done
	@echo "$$(wc -l < $(RELEASE_$(1)_MANIFEST)) files in $(RELEASE_$(1)_MANIFEST), $$(cat $(call release_patches,$(1)) | grep -c '^diff --git') recreated by $(call release_patches,$(1))"
endef

# Write the manifests and patches again after a change of a build input of an older release.
# This alone needs the git history.
.PHONY: release-patch
release-patch:
	$(call write_release_patch,1_1)
	$(call write_release_patch,1_2)
	$(call write_release_patch,1_3)

# Write the pin table again from the rebuilt release 1.0 start
.PHONY: pin-table
pin-table:
	tclsh flow/pin_table.tcl $(RELEASE_1_1)/start/final/$(TOP).def flow/pins.csv

# Sign-off from a clean checkout: release 1.3 rebuilt and checked for the frozen-layout comparison,
# every stage to GDS with the hand-off views, the own checks, floorplan check and equivalence proof,
# then the sign-off command
.PHONY: signoff
signoff:
	rm -rf $(RELEASE_1_3) $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/grt $(BUILD)/route $(BUILD)/eco $(BUILD)/final \
		$(FLOW_WORK) $(BUILD)/checks
	$(MAKE) --no-print-directory release-1-3
	$(MAKE) --no-print-directory final $(LAST_NETLIST) views
	status=0; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check || status=1; \
	$(MAKE) --no-print-directory equivalence || status=1; \
	signoff run signoff/ilminster_lrc.toml --out $(BUILD)/signoff/ilminster_lrc || status=1; \
	exit $$status
