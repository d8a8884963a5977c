# ==============================================================================
# flow.mk : tools of the flow and their options
# ==============================================================================

export FLOW_HOME ?= /opt/orfs/flow

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_TOOL    = gatesyn
SYNTH_SCRIPT  = tools/gatesyn.tcl
SYNTH_THREADS = 4
SYNTH_EFFORT  = 2

# synth_level LEVEL: netlist and cell reports in build/LEVEL
synth_level = $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) build/$(1) $(SYNTH_THREADS) $(SYNTH_EFFORT) > build/$(1)/synth.log 2>&1

# synth_sized LEVEL,LANES,DIR: the level built at another LANES, into DIR
synth_sized = $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(3) $(SYNTH_THREADS) $(SYNTH_EFFORT) $(2) > $(3)/synth.log 2>&1

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
PNR_TOOL      = $(shell command -v laypnr)
PLACE_THREADS = 8
PLACE_SEED    = 1

# orfs LEVEL: the stock flow on one level, run by the layout tool. It runs
# serially even under make -j, because the stock flow's grouped targets race.
orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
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

# From the clock tree on. The tree builder's skew limit (CTS-0911) is the
# plan's, in ps; without one it trades skew for slack. The repair settings are
# sourced by the tree step's hook. At the top the tree builder builds only the
# nets below the hand-built trunk, with leaf clusters of at most 25 um, since
# in the narrow west end its own clusters ran 94 um and left 330 ps of slew at
# the registers. The engine's tree is built of SLVT buffers, since with the
# clock gates' level its RVT tree put the registers 283 to 316 ps after the
# clock pin (engine run R20), past the plan's 290 ps. The top's tree is built
# of SLVT buffers too: its RVT tree alone put the top's registers 234 ps after
# the engine pins at tree time (top layout L1), too late to aim them at the
# centre of their window.
CTS_SKEW_LIMIT = 60
CTS_SLVT_BUFFERS = -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
CTS_ENGINE_ARGS = $(CTS_SLVT_BUFFERS)
CTS_TOP_ARGS   = $(CTS_SLVT_BUFFERS) -max_slew 60 -sink_clustering_size 24 -sink_clustering_max_diameter 25 -clk_nets {clk_top hclk}
orfs_cts = CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew $(CTS_SKEW_LIMIT) $(CTS_LEVEL_ARGS)" \
	REPAIR_SETTINGS_TCL=$(CURDIR)/tools/repair_settings.tcl
orfs_route = POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/routed_repair.tcl

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
