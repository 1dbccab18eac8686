# Synthesis for the metal-only change

# Synthesis of the change's copy of the RTL, with the settings of the layout's own synthesis
SYNTHESIZE_CHANGE = SYNTH_TOP=$(TOP) SYNTH_OUT=$(CHANGE)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SDC=constraints/func.sdc \
	SYNTH_UNITS="$(UNIT_MODULES)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_FILES="$(CHANGE_RTL_FILES)" \
	$(SYNTHESIS_TOOL) tools/synth.tcl

# The patch's cones mapped onto the spare kinds
SPARE_MAP = SPARE_LIBS="$(SPARE_LIBS)" SPARE_CELLS="$(SPARE_CELLS)" SPARE_SDC=constraints/metal_patch.sdc \
	SPARE_CONES=$(CHANGE)/patch/cones.v SPARE_MAPPED=$(CHANGE)/patch/mapped.v \
	$(SYNTHESIS_TOOL) tools/spare_map.tcl
