# ==============================================================================
# flow.mk : tools of the flow and their options
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_TOOL    = gatesyn
SYNTH_SCRIPT  = tools/gatesyn.tcl
SYNTH_THREADS = 4
SYNTH_EFFORT  = 2

# synth_level LEVEL: netlist and cell reports in build/LEVEL
synth_level = $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) build/$(1) $(SYNTH_THREADS) $(SYNTH_EFFORT) > build/$(1)/synth.log 2>&1

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
PNR_TOOL      = $(shell command -v laypnr)
PLACE_THREADS = 8
PLACE_SEED    = 1

# orfs LEVEL: the stock flow on one level, run by the layout tool
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(CURDIR)/build/$(1)/orfs \
	OPENROAD_EXE=$(PNR_TOOL) \
	NUM_CORES=$(PLACE_THREADS) \
	OR_SEED=$(PLACE_SEED) \
	TMPDIR=/tmp

# The netlist comes from synthesis, so the stock synthesis steps are skipped.
orfs_skip_synthesis = -o $(CURDIR)/build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v \
	-o $(CURDIR)/build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.sdc

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
