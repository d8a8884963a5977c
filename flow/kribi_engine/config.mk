# ==============================================================================
# config.mk : layout settings of the engine partition
# ==============================================================================

export DESIGN_NAME     = kribi_engine
export DESIGN_NICKNAME = kribi_engine
export PLATFORM        = asap7

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR    = $(PROJECT_DIR)/flow/kribi_engine
COMMON_DIR   = $(PROJECT_DIR)/flow/common
BUILD_DIR   ?= $(PROJECT_DIR)/build/kribi_engine

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/kribi_engine.func.sdc
export LEVEL_SDC_FILE      = $(SDC_FILE)
export SCAN_EN_FREE        = 1

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

SRAM_MASTERS = fakeram_256x64 fakeram7_256x32 fakeram7_256x34
SRAM_LIBS    = $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

export ADDITIONAL_LEFS = $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# The platform sets its own list after this file, so the override is needed.
# DFFHQx4 has no scan twin. Scan flops stay free so that repair can size them.
# The stock steps apply the list in global placement, resizing, the tree and
# global routing, not in the repair after placement nor in the repair after
# detailed routing, which size cells to *xp* masters (HB1xp67 among them):
# 16,157 of the engine's 92,288 instances other than fill, taps and decaps
# in run C6, which routed without overflow.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline is set for 62% utilization at the synthesis that it carries.
# Its width also places the top's two engine columns, whose centre lines must
# stand a whole number of half bump pitches and strap pitches apart, so it is
# chosen with the top's grid and must be a multiple of 0.144 um, the grid of
# engine origins. The height is a whole number of 0.27 um rows plus the core
# inset at both edges; floorplan.tcl stops on an outline off either grid.
# 13 SRAMs of 6,235 um2 and 11,552 um2 of synthesized cells (78,259 cells at
# 3 lanes) fill 62% of a core of 338.76 x 84.78 um. The width keeps the two
# engine columns of the top 349.92 um apart on release 1.2's grid
# (Specification 7.3), and the height follows from the utilization: 314
# rows. Either can be given on make's command line.
ENGINE_WIDTH  ?= 339.84
ENGINE_HEIGHT ?= 85.86
CORE_INSET     = 0.54

export DIE_AREA  = 0 0 $(ENGINE_WIDTH) $(ENGINE_HEIGHT)
export CORE_AREA = $(shell awk 'BEGIN { printf "%.3f %.3f %.3f %.3f", $(CORE_INSET), $(CORE_INSET), \
	$(ENGINE_WIDTH) - $(CORE_INSET), $(ENGINE_HEIGHT) - $(CORE_INSET) }')

export FOOTPRINT_TCL        = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL              = $(LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export MIN_CLK_ROUTING_LAYER = M4

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
export SCAN_CLOCK_CHAINS  = clk 8
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY      = 0.60
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS  = 0

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
export PRE_CTS_TCL            = $(COMMON_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 15

# Buffer for inputs that reach the tree step without one (post_cts.tcl)
export PORT_BUFFER_CELL       = BUFx4_ASAP7_75t_R
export SETUP_SLACK_MARGIN     = 0
