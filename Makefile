# Ilminster-LRC build

TOP := ilminster_lrc
BUILD := build
FLOW_WORK := $(BUILD)/flow
THREADS := 8
RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/base

# Sources, in the order of the design description
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
UNIT_MODULES := lrc_ingest lrc_stripe_buffer lrc_matrix_builder lrc_elimination lrc_sequencer \
	lrc_syndrome_array lrc_reconstruction_array lrc_drain lrc_regs

# Slow libraries for synthesis: LVT cells, then the SRAMs' typical views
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

FLOW_SCRIPTS := flow/config.mk flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl flow/supply_rc.tcl

.PHONY: all synth floorplan place cts route final check FORCE
all: place

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb

# Stages that follow placement
cts route final:
	@echo "The $@ stage is not written yet"
	@exit 1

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
	$(call record_inputs,$(BUILD)/synth/$(TOP).v constraints/func.sdc $(FLOW_SCRIPTS) flow/write_def.tcl tools/tools.mk,$(DONT_USE))

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha256
	@echo "Floorplanning $(TOP)"
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@
	cp $(RESULTS)/2_floorplan.sdc $(BUILD)/floorplan/$(TOP).sdc
	STAGE_DB=$@ STAGE_DEF=$(BUILD)/floorplan/$(TOP).def $(LAYOUT) flow/write_def.tcl

# Placement, timing-driven at the slow corner
$(BUILD)/place/inputs.sha256: $(BUILD)/floorplan/$(TOP).odb FORCE
	$(call record_inputs,$(BUILD)/floorplan/$(TOP).odb $(BUILD)/floorplan/$(TOP).sdc flow/config.mk flow/scan_stitch.tcl flow/write_def.tcl flow/report_timing.tcl flow/picture.tcl tools/tools.mk,$(DONT_USE))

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

# Floorplan targets on the placed design
check: $(BUILD)/place/$(TOP).odb
	STAGE_DEF=$(BUILD)/place/$(TOP).def $(OPEN_LAYOUT) flow/check_floorplan.tcl

# Tests: reference model, unit benches, and the top-level testbench runs against tb/pending
.PHONY: test
test:
	python3 -m pytest -q tests
	tb/unit/run.sh
	tb/run.sh verilator
