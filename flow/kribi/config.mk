# ==============================================================================
# config.mk : layout settings of the top level
# ==============================================================================

export DESIGN_NAME     = kribi
export DESIGN_NICKNAME = kribi
export PLATFORM        = asap7

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR    = $(PROJECT_DIR)/flow/kribi
COMMON_DIR   = $(PROJECT_DIR)/flow/common
BUILD_DIR   ?= $(PROJECT_DIR)/build/kribi
ENGINE_DIR   = $(PROJECT_DIR)/build/kribi_engine/abstract

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/kribi.func.sdc
export LEVEL_SDC_FILE      = $(SDC_FILE)
export SCAN_EN_FREE        = 1

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
# The four engines are one hardened block, read as its abstract: the LEF and
# one Liberty view a corner of the routed engine (make abstract-engine).
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS = $(ENGINE_DIR)/kribi_engine.lef
export ADDITIONAL_LIBS = $(ENGINE_DIR)/kribi_engine_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ENGINE_DIR)/kribi_engine_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ENGINE_DIR)/kribi_engine_fast.lib

# The platform sets its own list after this file, so the override is needed.
# DFFHQx4 has no scan twin. Scan flops stay free so that repair can size them.
# The stock steps apply the list in global placement, resizing, the tree and
# global routing, not in the repair after placement nor in the repair after
# detailed routing, which size cells to *xp* masters (HB1xp67 among them):
# 5,085 of the top's 24,697 instances other than fill, taps and decaps in
# run C6, which routed without overflow.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Straps of each rail in width, spacing between the rails and pitch, in um.
# The M7 and M9 pitches must divide the spacing of the pair centre lines
# (Specification 7.3), and pdn.tcl sets each rail's M7 and M9 strap beside the
# west pair's centre line, half the rail separation away. The densities are
# those of release 1.2 at 104 mW an engine, and follow the engine's measured
# workload power.
export TOP_M7_WIDTH   = 0.544
export TOP_M7_SPACING = 0.16
export TOP_M7_PITCH   = 2.916
export TOP_M8_WIDTH   = 2.0
export TOP_M8_SPACING = 1.2
export TOP_M8_PITCH   = 6.4
export TOP_M8_OFFSET  = 2.0
export TOP_M9_WIDTH   = 2.0
export TOP_M9_SPACING = 1.2
export TOP_M9_PITCH   = 6.48

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Two mirrored pairs of engines about the spine, the top's logic at the west
# and east ends, inside a core inset 0.54 um from the die. The outline follows
# the engine's LEF: outline.py takes the engine's size and picks the channel
# between the pairs by the grid rule of Specification 7.3. The west end's
# units take about 2,700 um2 of cells in its 7,700 um2 and the merge 240 um2
# of the east end's 3,900 um2 (top layout T1). The spine is 44 rows.
export TOP_WEST_END = 40.032
export TOP_EAST_END = 20.016
export TOP_SPINE    = 11.88

TOP_OUTLINE := $(shell python3 $(LEVEL_DIR)/outline.py $(ENGINE_DIR)/kribi_engine.lef $(TOP_WEST_END) $(TOP_EAST_END) \
	$(TOP_SPINE) $(TOP_M7_PITCH) $(TOP_M9_PITCH))
ifeq ($(words $(TOP_OUTLINE)),7)
export DIE_AREA        = 0 0 $(word 1,$(TOP_OUTLINE)) $(word 2,$(TOP_OUTLINE))
export CORE_AREA       = 0.54 0.54 $(word 3,$(TOP_OUTLINE)) $(word 4,$(TOP_OUTLINE))
export TOP_CHANNEL     = $(word 5,$(TOP_OUTLINE))
export TOP_WEST_CENTRE = $(word 6,$(TOP_OUTLINE))
export TOP_EAST_CENTRE = $(word 7,$(TOP_OUTLINE))
else
$(error the top's outline could not be derived from $(ENGINE_DIR)/kribi_engine.lef)
endif

export FOOTPRINT_TCL         = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL               = $(LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X     = 1.0
export MACRO_ROWS_HALO_Y     = 1.0
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Chains 0 to 7 run through the top's clk flops and then engines 0 to 3. Chain
# 8 holds the hclk flops. Synchronizers stay out of the chains.
export SCAN_CLOCK_CHAINS     = clk 8 hclk 1
export SCAN_BLOCKS           = u_engine0 u_engine1 u_engine2 u_engine3
export SCAN_EXCLUDE          = *u_sync*
export POST_FLOORPLAN_TCL    = $(COMMON_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The units of each end are fenced there for global placement, with the
# registers on the stream ports and the top-level cells that reach only them
# (end_groups.tcl). The fences leave a strip along each edge for the port
# buffers, and go before the first repair (end_release.tcl).
export TOP_WEST_UNITS       = u_gain u_power u_dist u_ahb u_regs u_reset_sync
export TOP_EAST_UNITS       = u_merge
export TOP_PORT_STRIP       = 2.88
export TOP_END_FANOUT_LIMIT = 50
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/end_groups.tcl
export PRE_RESIZE_TCL       = $(LEVEL_DIR)/end_release.tcl

# Without the fences the density moved the units along the spine and the
# routed setup with them (top layouts L3 to L6 of release 1.1). With them the
# west end's units fill 38% of their fence, and in top layout T1 the worst
# paths are the gain and power units' own logic, with 2% of their delay in
# wire, and global routing ends 10 tracks over, its tightest place in the
# channel between the pairs, so 0.65 binds neither timing nor routing.
export PLACE_DENSITY          = 0.65
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
# The trunk to the engines is built by clock_trunk.tcl, and the tree builder
# builds only the nets below it. The top's registers are aimed 200 ps after
# the engine pins at tree time, so that their mean lands near 210 ps, the
# centre of their window of 150 to 270 ps (Specification 7.2): flat after
# routing they came out about 10 ps later than at tree time (234.2 ps at tree
# time in top layout L1, mean 244.0 ps flat in run C2 on the same tree).
# Delay buffers are BUFx2 in RVT and SLVT (clock_balance.tcl). The input
# registers stand beside their pins in the west end. At tree time the
# estimate put 45 ps on their port buffers, against 27 ps once the wires were
# extracted, so hold repaired to 15 ps there left in_data[31] at +1.5 ps at
# FF after routing (top layout T1), and the routed repair's rounds were
# undone for setup. Hold is therefore repaired to 25 ps at tree time.
export PRE_CTS_TCL             = $(LEVEL_DIR)/clock_trunk.tcl
export POST_CTS_TCL            = $(LEVEL_DIR)/clock_balance.tcl
export CLOCK_TRUNK_CELL        = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_STEP        = 130
export CLOCK_DELAY_CELL        = BUFx2_ASAP7_75t_R
export CLOCK_DELAY_FAST_CELL   = BUFx2_ASAP7_75t_SL
export CLOCK_DELAY_MAX         = 30
export CLOCK_TOP_LATENCY       = 200
export CLOCK_BALANCE_TOLERANCE = 20
export SKIP_CTS_REPAIR_TIMING  = 1
export HOLD_SLACK_MARGIN       = 25
export SETUP_SLACK_MARGIN      = 0
export PORT_BUFFER_CELL        = BUFx4_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# No repair at global routing. There the estimate put the top's register tree
# 120 ps later with 119 ps of spread, and hold repair added chains of up to 11
# buffers that cost 76 ps of setup once the wires were extracted (top run R4).
# Repair on the extracted wires after detailed routing does the work instead.
export SKIP_INCREMENTAL_REPAIR = 1

# Sign-off read the top's input hold 6.4 ps worse than the flow (run S3,
# in_data[95] at FF), since the port budgets count from another reference
# register there, so repair on extracted wires pads hold by 10 ps.
export ROUTED_HOLD_MARGIN = 10

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------
# The engines' layout joins the top's in the GDS.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/kribi_engine/final.gds
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_rc.tcl
export TRUNK_ROUTING_TCL    = $(PROJECT_DIR)/tools/trunk_routing.tcl
