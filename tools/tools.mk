# Synthesis and layout tools

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr
OPEN_TOOL := openroad

# Synthesis, with its settings passed in the environment
SYNTHESIZE = SYNTH_TOP=$(TOP) SYNTH_OUT=$(BUILD)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SDC=constraints/func.sdc \
	SYNTH_UNITS="$(UNIT_MODULES)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_FILES="$(RTL_FILES)" \
	$(SYNTHESIS_TOOL) tools/synth.tcl

# A layout script on the stage databases
LAYOUT = $(LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit

# Pictures and checks on a DEF, in the open tool
OPEN_LAYOUT = QT_QPA_PLATFORM=offscreen $(OPEN_TOOL) -no_splash -threads $(THREADS) -exit

# Tree builder options. The layout tool's -max_skew bounds the skew that its tree builder
# would otherwise spend on timing. The values come from flow/config.mk in the stock flow's make.
# CTS_TREE_WAIT = 0 keeps the tree builder from delaying a whole tree for hold into it
# (-no_tree_balance), where the clock stage pads its branches itself.
TREE_ARGS := -sink_clustering_enable -repair_clock_nets -buf_list {$$(CTS_BUF_LIST)} \
	-sink_clustering_size $$(CTS_CLUSTER_SIZE) -clk_nets {$$(CLOCK_TREE_NETS)} -max_skew $$(CTS_MAX_SKEW) \
	$$(if $$(filter 0,$$(CTS_TREE_WAIT)),-no_tree_balance)

# The stock flow with the layout tool in place of OpenROAD
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) BUILD_DIR=$(abspath $(BUILD)) \
	OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" CTS_ARGS='$(TREE_ARGS)'

# Equivalence of a netlist with the RTL, in the checker's own folder layout
EQUIVALENCE = tools/equivalence.sh

# Equivalence of the RTL with an older release's RTL, through each one's synthesized netlist
EQUIVALENCE_RELEASES = tools/equivalence_releases.sh
