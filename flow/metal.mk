# Metal-only change of the release 1.4 routed layout

METAL := $(BUILD)/metal
METAL_START := $(BUILD)/final/$(TOP)
METAL_EDITS := $(BUILD)/change/patch/edits.txt
METAL_RESULTS = $(METAL)/flow/results/asap7/$(TOP)/base

.PHONY: metal
metal: $(METAL)/final/$(TOP).gds

# Route the changed nets with every other net held, and splice them into the start's DEF
$(METAL)/patched.def: $(METAL_START).def $(METAL_EDITS) flow/metal_route.tcl flow/metal_splice.py
	@echo "Routing the changed nets of $(METAL_EDITS)"
	mkdir -p $(METAL)
	METAL_DEF=$(METAL_START).def METAL_EDITS=$(METAL_EDITS) METAL_OUT=$(METAL) \
		$(LAYOUT) flow/metal_route.tcl > $(METAL)/route.log 2>&1 || { grep '^Metal\|rror' $(METAL)/route.log; exit 1; }
	grep '^Metal' $(METAL)/route.log
	METAL_DEF=$(METAL_START).def METAL_OUT=$(METAL) python3 flow/metal_splice.py > $(METAL)/splice.log || { cat $(METAL)/splice.log; exit 1; }
	cat $(METAL)/record.txt

# Finish the patched layout in the stock flow's final stages, in a work folder of its own
$(METAL)/final/$(TOP).gds: FLOW_WORK = $(METAL)/flow
$(METAL)/final/$(TOP).gds: $(METAL)/patched.def flow/metal_finish.tcl flow/metal_picture.tcl
	@echo "Finishing the changed layout of $(TOP)"
	mkdir -p $(METAL_RESULTS) $(METAL)/final
	STAGE_DEF=$(METAL)/patched.def STAGE_DRC=$(METAL)/patched_drc.rpt STAGE_DB=$(METAL_RESULTS)/6_1_fill.odb $(LAYOUT) flow/metal_finish.tcl
	cp $(METAL_START).sdc $(METAL_RESULTS)/5_route.sdc
	cp $(METAL_START).sdc $(METAL_RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_final.sdc do-6_report do-gds
	$(foreach view,odb def v spef sdc,cp $(METAL_RESULTS)/6_final.$(view) $(METAL)/final/$(TOP).$(view) &&) true
	METAL_DEF=$(METAL_START).def METAL_OUT=$(METAL) python3 flow/metal_splice.py --check $(METAL)/final/$(TOP).def > $(METAL)/check.log || { cat $(METAL)/check.log; exit 1; }
	tail -22 $(METAL)/check.txt
	STAGE_DEF=$(METAL)/final/$(TOP).def METAL_OUT=$(METAL) IMAGE=$(METAL)/final/$(TOP)_wiring.png $(OPEN_LAYOUT) flow/metal_picture.tcl
	cp $(METAL_RESULTS)/6_final.gds $@
