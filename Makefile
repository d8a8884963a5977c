# ==============================================================================
# Makefile : synthesis, placement and views of both levels
# ==============================================================================

include tools/flow.mk
include tools/sim.mk
include tools/equiv.mk

# A stage whose report fails leaves no stage file behind.
.DELETE_ON_ERROR:

ENGINE = kribi_engine
TOP    = kribi
LEVEL ?= $(ENGINE)

results = build/$(1)/orfs/results/asap7/$(1)/base
RTL     = $(wildcard rtl/*.sv)

# Top-level units, which no engine netlist holds
TOP_RTL    = $(addprefix rtl/,kribi.sv kribi_ahb.sv kribi_dist.sv kribi_gain.sv kribi_merge.sv \
	kribi_power.sv kribi_quiet_seq.sv kribi_regs.sv kribi_reset_sync.sv kribi_sync.sv)
ENGINE_RTL = $(filter-out $(TOP_RTL),$(RTL))

# LEF and Liberty views of the routed engine, one a corner
ENGINE_VIEWS = build/$(ENGINE)/abstract/$(ENGINE).lef \
	$(foreach corner,slow typ fast,build/$(ENGINE)/abstract/$(ENGINE)_$(corner).lib)

.PHONY: synth-engine synth-top place-engine place-top abstract-engine picture units-picture check-floorplan clean-engine clean-top
.PHONY: cts-engine grt-engine route-engine eco-route-engine final-engine cts-top grt-top route-top final-top

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth-engine: build/$(ENGINE)/synth.v
synth-top: build/$(TOP)/synth.v

build/$(ENGINE)/synth.v: $(ENGINE_RTL) constraints/$(ENGINE).func.sdc $(SYNTH_SCRIPT)
	mkdir -p build/$(ENGINE)
	$(call synth_level,$(ENGINE))

# The top reads its own units and the engine's ports only.
build/$(TOP)/synth.v: $(TOP_RTL) rtl/kribi_pkg.sv rtl/kribi_lanes_pkg.sv rtl/$(ENGINE).sv constraints/$(TOP).func.sdc \
    $(SYNTH_SCRIPT)
	mkdir -p build/$(TOP)
	$(call synth_level,$(TOP))

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------
# Each run starts afresh from the netlist and ends with timing repair of the
# placed design. The floorplan, the global placement, the legal placement and
# the repaired placement each leave a DEF, a database and reports in
# build/LEVEL/stages.
PLACE_STAGES = 2_floorplan 3_3_place_gp 3_5_place_dp 3_6_place_repair_timing

define place_level
	rm -rf build/$(1)/orfs build/$(1)/stages
	mkdir -p $(call results,$(1)) build/$(1)/stages
	cp build/$(1)/synth.v $(call results,$(1))/1_2_yosys.v
	cp constraints/$(1).func.sdc $(call results,$(1))/1_2_yosys.sdc
	$(call orfs,$(1)) $(call orfs_skip_synthesis,$(1)) place_repair_timing
	for stage in $(PLACE_STAGES); do \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=report_$$stage \
	    REPORT_STAGE=$$stage REPORT_DIR=$(CURDIR)/build/$(1)/stages || exit 1; \
	done
endef

place-engine: build/$(ENGINE)/synth.v
	$(call place_level,$(ENGINE))

place-top: build/$(TOP)/synth.v $(ENGINE_VIEWS)
	$(call place_level,$(TOP))
	$(MAKE) $(TOP_STAGES)/3_6_place_repair_timing.units.rpt

# ------------------------------------------------------------------------------
# Clock tree, routing and finishing
# ------------------------------------------------------------------------------
# Each stage is a file in build/LEVEL/stages with its DEF, constraints and
# reports beside it, so a rerun starts from the stage whose inputs changed.
# The stock tree step reads 3_place.odb, which is the placement before timing
# repair, so the repaired placement is put in its place first.
ENGINE_STAGES  = build/$(ENGINE)/stages
ENGINE_RESULTS = $(call results,$(ENGINE))
TOP_STAGES     = build/$(TOP)/stages
TOP_RESULTS    = $(call results,$(TOP))

# report_stage LEVEL STAGE: DEF, database, timing and clock reports
report_stage = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=report_$(2) \
	REPORT_STAGE=$(2) REPORT_DIR=$(CURDIR)/build/$(1)/stages

CTS_SCRIPTS = flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/report_clock.tcl flow/report_stage.tcl \
	tools/flow.mk tools/repair_settings.tcl

# corner_timing LEVEL CORNER RESULTS OUT: routed slack of one corner in the
# static timer, on the flow's netlist and parasitics, as sign-off times it
define corner_timing
	TIMING_LIBS="$$($(call orfs,$(1)) print-$(if $(filter slow,$(2)),SLOW,FAST)_LIB_FILES | sed -n 's/^[A-Z_]*: //p')" \
	TIMING_LEVEL=$(1) TIMING_CORNER=$(2) TIMING_NETLIST=$(3)/6_final.v \
	TIMING_SPEF=$(3)/6_final.spef TIMING_SDC=constraints/$(1).func.sdc \
	TIMING_OUT=$(CURDIR)/$(4) sta -exit flow/corner_timing.tcl \
	  > $(4)/6_final.$(2).timing.log 2>&1
	grep -q '^worst slack min' $(4)/6_final.$(2).timing.rpt
endef

# level_flow LEVEL ROUTED: the stages from the clock tree to the GDS, where
# ROUTED is the last stage before metal fill
define level_flow
build/$(1)/stages/4_cts.odb: build/$(1)/stages/3_6_place_repair_timing.odb $(CTS_SCRIPTS) flow/$(1)/config.mk \
    $(wildcard flow/$(1)/clock_*.tcl)
	cp build/$(1)/stages/3_6_place_repair_timing.odb $(call results,$(1))/3_place.odb
	$$(call orfs,$(1)) $$(orfs_cts) do-cts
	$$(call report_stage,$(1),4_cts)

build/$(1)/stages/5_1_grt.odb: build/$(1)/stages/4_cts.odb
	$$(call orfs,$(1)) do-5_1_grt
	$$(call report_stage,$(1),5_1_grt)

build/$(1)/stages/5_2_route.odb: build/$(1)/stages/5_1_grt.odb tools/routed_repair.tcl
	$$(call orfs,$(1)) $$(orfs_route) do-5_2_route
	$$(call report_stage,$(1),5_2_route)

build/$(1)/stages/5_3_fillcell.odb: build/$(1)/stages/5_2_route.odb
	$$(call orfs,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc
	$$(call report_stage,$(1),5_3_fillcell)

# Metal fill, the final report with extracted parasitics and the GDS
build/$(1)/stages/6_final.odb: build/$(1)/stages/$(2).odb
	$$(call orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$$(call report_stage,$(1),6_final)

build/$(1)/stages/6_final.slow.timing.rpt build/$(1)/stages/6_final.fast.timing.rpt &: build/$(1)/stages/6_final.odb \
    flow/corner_timing.tcl constraints/$(1).func.sdc
	$$(call corner_timing,$(1),slow,$(call results,$(1)),build/$(1)/stages)
	$$(call corner_timing,$(1),fast,$(call results,$(1)),build/$(1)/stages)
endef

$(eval $(call level_flow,$(ENGINE),5_route_eco))
$(eval $(call level_flow,$(TOP),5_3_fillcell))

# The engine's last setup and hold misses on the routed database are mended
# by Vt swaps in place, which move no cell and touch no wire. Each aims at
# 3 ps of setup at SS, 10 ps on paths from the input ports (see the script),
# and keeps 3 ps of hold at FF, and the SLVT share stays under 27%, a point
# below the specification's 28%. The stock flow's
# finishing steps then read the result as its routed database.
TIMING_ECO_SETTINGS = TIMING_ECO_SETUP_TARGET=3 TIMING_ECO_PORT_TARGET=10 TIMING_ECO_HOLD_TARGET=3 TIMING_ECO_SLVT_SHARE=0.27 TIMING_ECO_ROUNDS=20

$(ENGINE_STAGES)/5_route_eco.odb: $(ENGINE_STAGES)/5_3_fillcell.odb flow/$(ENGINE)/timing_eco.tcl constraints/$(ENGINE).func.sdc
	$(TIMING_ECO_SETTINGS) TIMING_ECO_IN=$(CURDIR)/$(ENGINE_RESULTS)/5_3_fillcell.odb \
	TIMING_ECO_OUT=$(CURDIR)/$(ENGINE_RESULTS)/5_route_eco.odb TIMING_ECO_CHANGES=$(CURDIR)/$(ENGINE_STAGES)/5_route_eco_changes.txt \
	  $(call orfs,$(ENGINE)) run RUN_SCRIPT=$(CURDIR)/flow/$(ENGINE)/timing_eco.tcl RUN_LOG_NAME_STEM=5_route_eco
	cp $(ENGINE_RESULTS)/5_route_eco.odb $(ENGINE_RESULTS)/5_route.odb
	$(call report_stage,$(ENGINE),5_route_eco)

# The top's tree builder builds only the nets below the trunk.
$(TOP_STAGES)/4_cts.odb: private CTS_LEVEL_ARGS = $(CTS_TOP_ARGS)
$(ENGINE_STAGES)/4_cts.odb: private CTS_LEVEL_ARGS = $(CTS_ENGINE_ARGS)

# The top is placed on the routed engine's views, and its GDS holds the engine's.
PLACE_SCRIPTS = flow/$(1)/config.mk flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl flow/common/scan_swap.tcl \
	flow/common/scan_stitch.tcl constraints/$(1).func.sdc tools/flow.mk

$(ENGINE_STAGES)/3_6_place_repair_timing.odb: build/$(ENGINE)/synth.v $(call PLACE_SCRIPTS,$(ENGINE))
	$(call place_level,$(ENGINE))

$(TOP_STAGES)/3_6_place_repair_timing.odb: build/$(TOP)/synth.v $(ENGINE_VIEWS) $(call PLACE_SCRIPTS,$(TOP)) \
    flow/$(TOP)/outline.py flow/$(TOP)/end_groups.tcl flow/$(TOP)/end_release.tcl
	$(call place_level,$(TOP))

$(TOP_STAGES)/6_final.odb: build/$(ENGINE)/final.gds

build/$(ENGINE)/final.def build/$(ENGINE)/final.gds &: $(ENGINE_STAGES)/6_final.odb
	cp $(ENGINE_RESULTS)/6_final.def build/$(ENGINE)/final.def
	cp $(ENGINE_RESULTS)/6_final.gds build/$(ENGINE)/final.gds

build/$(TOP)/final.def build/$(TOP)/final.gds &: $(TOP_STAGES)/6_final.odb
	cp $(TOP_RESULTS)/6_final.def build/$(TOP)/final.def
	cp $(TOP_RESULTS)/6_final.gds build/$(TOP)/final.gds

# Unit boxes and the worst setup paths of the top with their mechanism, after
# placement and after routing; a unit without cells or a report that cannot
# be read fails the target.
TOP_UNITS = $$($(call orfs,$(TOP)) print-TOP_WEST_UNITS print-TOP_EAST_UNITS | sed -n 's/^TOP_\([A-Z]*\)_UNITS: /\1 /p')
TOP_PATH_COUNT = 3000

$(TOP_STAGES)/%.units.rpt: $(TOP_STAGES)/%.odb flow/measure/top_paths.tcl flow/measure/top_units.py
	$(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/measure/top_paths.tcl RUN_LOG_NAME_STEM=top_paths_$* \
	  REPORT_STAGE=$* REPORT_DIR=$(CURDIR)/$(TOP_STAGES) TOP_PATH_COUNT=$(TOP_PATH_COUNT)
	units="$(TOP_UNITS)"; \
	python3 flow/measure/top_units.py --def $(TOP_STAGES)/$*.def --paths $(TOP_STAGES)/$*.paths.rpt \
	  --lef $(call level_lefs,$(TOP)) \
	  --west $$(echo "$$units" | sed -n 's/^WEST //p') --east $$(echo "$$units" | sed -n 's/^EAST //p') > $@.tmp
	mv $@.tmp $@
	cat $@

cts-engine: $(ENGINE_STAGES)/4_cts.odb
grt-engine: $(ENGINE_STAGES)/5_1_grt.odb
route-engine: $(ENGINE_STAGES)/5_3_fillcell.odb
eco-route-engine: $(ENGINE_STAGES)/5_route_eco.odb
final-engine: build/$(ENGINE)/final.gds build/$(ENGINE)/final.def $(ENGINE_STAGES)/6_final.slow.timing.rpt \
  $(ENGINE_STAGES)/6_final.fast.timing.rpt
cts-top: $(TOP_STAGES)/4_cts.odb
grt-top: $(TOP_STAGES)/5_1_grt.odb
route-top: $(TOP_STAGES)/5_3_fillcell.odb $(TOP_STAGES)/5_3_fillcell.units.rpt
final-top: build/$(TOP)/final.gds build/$(TOP)/final.def $(TOP_STAGES)/6_final.slow.timing.rpt $(TOP_STAGES)/6_final.fast.timing.rpt \
	$(TOP_STAGES)/6_final.units.rpt

# ------------------------------------------------------------------------------
# Engine views
# ------------------------------------------------------------------------------
# LEF and one Liberty view a corner of the finished engine, each corner in a
# session of its own.
ABSTRACT_SOURCE = 6_final

# engine_views VARIANT DIR: the views of one variant of the stock flow
define engine_views
	mkdir -p $(2)
	for corner in slow typ fast; do \
	  $(call orfs,$(ENGINE)) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/$(ENGINE)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=$(ABSTRACT_SOURCE) ABSTRACT_DIR=$(CURDIR)/$(2) || exit 1; \
	done
endef

abstract-engine: $(ENGINE_VIEWS)

$(ENGINE_VIEWS) &: $(ENGINE_STAGES)/6_final.odb flow/$(ENGINE)/abstract.tcl constraints/$(ENGINE).func.sdc
	$(call engine_views,base,build/$(ENGINE)/abstract)

# ------------------------------------------------------------------------------
# Functional ECO of the frozen engine
# ------------------------------------------------------------------------------
# An ECO changes the engine of a frozen release without rebuilding it. The
# release's RTL and scripts stay as they are, so the main flow above rebuilds
# its routed database. The ECO named by ECO is eco/ECO.patch, applied to a copy
# of the checkout in build/eco/ECO/tree, whose synthesis gives the cones of
# the changed registers, and eco/ECO.mk, which names those registers and the
# ECO's other settings (eco/README.rst). The scripted stage copies the cones
# into the main flow's final database, as the stock flow's variant eco_ECO.
ECO         ?=
ECO_DIR      = build/eco/$(ECO)
ECO_TREE     = $(ECO_DIR)/tree
ECO_VARIANT  = eco_$(ECO)
ECO_RESULTS  = build/$(ENGINE)/orfs/results/asap7/$(ENGINE)/$(ECO_VARIANT)
ECO_NETLIST  = $(ECO_TREE)/build/$(ENGINE)/synth.v
ECO_VIEWS    = $(ECO_DIR)/abstract/$(ENGINE).lef \
	$(foreach corner,slow typ fast,$(ECO_DIR)/abstract/$(ENGINE)_$(corner).lib)

# Settings of an ECO, which eco/ECO.mk sets or overrides. ECO_REGISTERS are
# the changed registers as patterns of the new netlist's names. A register
# that the frozen layout lacks joins the clock, scan enable and scan chain of
# ECO_NEIGHBOUR. ECO_SWAP_FROM and ECO_SWAP_TO name an input port and a
# register whose worst path takes SLVT cells in place up to ECO_SWAP_TARGET
# ps of setup; without them no cell is swapped.
ECO_REGISTERS    =
ECO_NEIGHBOUR    =
ECO_SWAP_FROM    =
ECO_SWAP_TO      =
ECO_SWAP_TARGET  = 10
ECO_SETUP_MARGIN = 20
ECO_PICTURE_AREA =

ifneq ($(ECO),)
include eco/$(ECO).mk
endif

ECO_SETTINGS = ECO_REGISTERS='$(ECO_REGISTERS)' ECO_NEIGHBOUR='$(ECO_NEIGHBOUR)' \
	ECO_SWAP_FROM='$(ECO_SWAP_FROM)' ECO_SWAP_TO='$(ECO_SWAP_TO)' ECO_SWAP_TARGET=$(ECO_SWAP_TARGET) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_REPAIR_TCL=$(CURDIR)/tools/eco_repair.tcl

.PHONY: eco-check eco-synth eco-engine eco-abstract eco-equiv eco-signoff eco-pin-arcs eco-picture

eco-check:
	@test -n "$(ECO)" || { echo "FAIL name the ECO: make eco-engine ECO=NAME, with eco/NAME.patch and eco/NAME.mk"; exit 1; }
	@test -n '$(ECO_REGISTERS)' || { echo "FAIL eco/$(ECO).mk names no changed register (ECO_REGISTERS)"; exit 1; }

# The copy holds every file of the checkout but build/ and the repository,
# and has a build folder of its own.
$(ECO_NETLIST): eco/$(ECO).patch eco/$(ECO).mk $(ENGINE_RTL) | eco-check
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	tar -cf - --exclude=./build --exclude=./.git . | tar -xf - -C $(ECO_TREE)
	mkdir -p $(ECO_TREE)/build
	patch -p1 --no-backup-if-mismatch -d $(ECO_TREE) < eco/$(ECO).patch > $(ECO_DIR)/patch.log
	$(MAKE) -C $(ECO_TREE) synth-engine

eco-synth: $(ECO_NETLIST)

$(ECO_DIR)/cones.txt: $(ECO_NETLIST) flow/$(ENGINE)/eco_cones.tcl
	ECO_NETLIST=$(CURDIR)/$(ECO_NETLIST) ECO_CONES=$(CURDIR)/$@.tmp ECO_REGISTERS='$(ECO_REGISTERS)' \
	  $(call orfs,$(ENGINE)) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/$(ENGINE)/eco_cones.tcl \
	  RUN_LOG_NAME_STEM=eco_cones
	mv $@.tmp $@

# The stage starts from the main flow's final database and leaves its own
# metal-filled database, which the stock final report and GDS steps finish.
$(ECO_RESULTS)/6_1_fill.odb: $(ENGINE_STAGES)/6_final.odb $(ECO_DIR)/cones.txt flow/$(ENGINE)/eco.tcl \
    tools/eco_repair.tcl constraints/$(ENGINE).func.sdc
	mkdir -p $(ECO_RESULTS)
	cp $(ENGINE_RESULTS)/5_route.sdc $(ENGINE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	$(ECO_SETTINGS) ECO_START_DB=$(CURDIR)/$(ENGINE_RESULTS)/6_final.odb ECO_CONES=$(CURDIR)/$(ECO_DIR)/cones.txt \
	ECO_REPORT_DIR=$(CURDIR)/$(ECO_DIR) ECO_OUT_DB=$(CURDIR)/$@.tmp \
	  $(call orfs,$(ENGINE)) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/$(ENGINE)/eco.tcl RUN_LOG_NAME_STEM=eco
	test -f $(ECO_DIR)/eco_route_drc.rpt && test ! -s $(ECO_DIR)/eco_route_drc.rpt
	mv $@.tmp $@

$(ECO_DIR)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(call orfs,$(ENGINE)) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds
	$(call orfs,$(ENGINE)) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl \
	  RUN_LOG_NAME_STEM=report_6_final REPORT_STAGE=6_final REPORT_DIR=$(CURDIR)/$(ECO_DIR)

$(ECO_DIR)/6_final.slow.timing.rpt $(ECO_DIR)/6_final.fast.timing.rpt &: $(ECO_DIR)/6_final.odb \
    flow/corner_timing.tcl constraints/$(ENGINE).func.sdc
	$(call corner_timing,$(ENGINE),slow,$(ECO_RESULTS),$(ECO_DIR))
	$(call corner_timing,$(ENGINE),fast,$(ECO_RESULTS),$(ECO_DIR))

$(ECO_DIR)/final.def $(ECO_DIR)/final.gds &: $(ECO_DIR)/6_final.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds

eco-engine: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/6_final.slow.timing.rpt $(ECO_DIR)/6_final.fast.timing.rpt

$(ECO_VIEWS) &: $(ECO_DIR)/6_final.odb flow/$(ENGINE)/abstract.tcl constraints/$(ENGINE).func.sdc
	$(call engine_views,$(ECO_VARIANT),$(ECO_DIR)/abstract)

eco-abstract: $(ECO_VIEWS)

# The ECO's final netlist against the patched RTL, in two steps: the patched
# synthesis against the patched RTL, run in the copy, then the final netlist
# against that synthesis. The final netlist keeps the frozen synthesis outside
# the changed cones, and a direct proof against the RTL ended inconclusive on
# release 1.3's engine in four settings (runs/e2_eco_trial.rst).
eco-equiv: $(ECO_DIR)/6_final.odb
	$(MAKE) -C $(ECO_TREE) equiv-engine-synth
	$(call equiv_netlists,$(ENGINE),clk,$(ECO_NETLIST),$(ECO_RESULTS)/6_final.v,$(ENGINE)-eco-$(ECO))

# Sign-off of the ECO reads the patched sources through a copy of the
# engine's design description whose paths lead into the copy of the checkout.
$(ECO_DIR)/$(ENGINE).json: $(ECO_NETLIST) flow/$(ENGINE)/eco_design.py
	python3 flow/$(ENGINE)/eco_design.py $(ECO_TREE)/designs/$(ENGINE).json $(ECO_TREE) > $@.tmp
	mv $@.tmp $@

eco-signoff: eco-engine $(ECO_DIR)/$(ENGINE).json
	signoff run signoff/$(ENGINE)-eco.toml -D eco=$(ECO) -j $(SIGNOFF_WHOLE_JOBS) --out build/signoff/$(ENGINE)-eco-$(ECO)

# Each engine pin's setup, hold and clock-to-output tables in the ECO's views
# against those of the frozen engine, at SS and FF
eco-pin-arcs: $(ENGINE_VIEWS) $(ECO_VIEWS)
	status=0; \
	for corner in slow fast; do \
	  python3 flow/measure/pin_arcs.py build/$(ENGINE)/abstract/$(ENGINE)_$$corner.lib \
	    $(ECO_DIR)/abstract/$(ENGINE)_$$corner.lib --corner $$corner || status=1; \
	done > $(ECO_DIR)/pin_arcs.txt; \
	cat $(ECO_DIR)/pin_arcs.txt; exit $$status

# The ECO's placed and resized cells highlighted (yellow) in ECO_PICTURE_AREA,
# or over the whole engine, which needs the viewer's display
eco-picture: $(ECO_DIR)/6_final.odb
	$(call orfs,$(ENGINE)) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	  | sed -n 's/^[A-Z_]*: //p' | tr ' ' '\n' | grep . > $(ECO_DIR)/lefs.txt
	area="$(ECO_PICTURE_AREA)"; \
	[ -n "$$area" ] || area="$$($(call orfs,$(ENGINE)) print-DIE_AREA | sed -n 's/^DIE_AREA: //p')"; \
	PICTURE_LEFS="$$(cat $(ECO_DIR)/lefs.txt)" PICTURE_DEF=$(ECO_DIR)/6_final.def \
	PICTURE_CHANGES=$(ECO_DIR)/eco_changes.txt PICTURE_AREA="$$area" \
	PICTURE_PNG=$(or $(PICTURE_OUT),$(ECO_DIR)/eco.png) $(VIEWER) -gui flow/picture_changes.tcl
	test -s $(or $(PICTURE_OUT),$(ECO_DIR)/eco.png)

# ------------------------------------------------------------------------------
# Pictures and checks
# ------------------------------------------------------------------------------
STAGE ?= 3_6_place_repair_timing

picture:
	$(call orfs,$(LEVEL)) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	  | sed -n 's/^[A-Z_]*: //p' | tr ' ' '\n' | grep . > build/$(LEVEL)/stages/lefs.txt
	PICTURE_LEFS="$$(cat build/$(LEVEL)/stages/lefs.txt)" \
	PICTURE_DEF=build/$(LEVEL)/stages/$(STAGE).def \
	PICTURE_PNG=$(or $(PICTURE_OUT),build/$(LEVEL)/stages/$(STAGE).png) PICTURE_WIDTH=$(or $(PICTURE_WIDTH),2400) \
	  $(VIEWER) flow/picture.tcl

# The top's units in colour, in the order of TOP_UNITS (west, then east)
units-picture:
	units="$(TOP_UNITS)"; \
	python3 flow/measure/unit_map.py --def $(TOP_STAGES)/$(STAGE).def --lef $(call level_lefs,$(TOP)) \
	  --units $$(echo $$units | sed 's/WEST //; s/EAST //') --png $(or $(PICTURE_OUT),$(TOP_STAGES)/$(STAGE).units.png)

check-floorplan:
	$(call orfs,$(LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(CURDIR)/build/$(LEVEL)/stages/$(STAGE).def

clean-engine:
	rm -rf build/$(ENGINE)/orfs build/$(ENGINE)/stages build/$(ENGINE)/abstract build/$(ENGINE)/final.*

clean-top:
	rm -rf build/$(TOP)/orfs build/$(TOP)/stages

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Sources, bench, mutants and coverage at both levels and the proofs, then
# each level synthesized, placed and held to its floorplan rules, its
# constraints (early sign-off) and its slack, routed, and held to router DRC,
# slack, legal placement, macros, supply connections and open or short nets.
SIGNOFF_JOBS ?= 6
PLACED       = build/$(1)/stages/3_6_place_repair_timing
ROUTE_DRC    = build/$(1)/orfs/reports/asap7/$(1)/base/5_route_drc.rpt
LAYOUT_CHECKS = placement,macros,grid,routing

.PHONY: ci ci-sources ci-engine ci-engine-layout ci-top

# ci-sources runs beside the engine's flow (make -j 2 ci); the top waits for
# the routed engine's views.
ci: ci-sources ci-engine ci-top

ci-sources:
	signoff run signoff/$(ENGINE).toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci-$(ENGINE)-sources
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci-$(TOP)-sources
	$(MAKE) reset-check
	$(MAKE) unit
	$(MAKE) port-check
	$(MAKE) bench-lanes
	$(MAKE) rebase-margins
	$(MAKE) proofs

# ci_routed LEVEL DRC TIMING: router DRC, flow slack and the layout checks of
# sign-off
define ci_routed
	test -f $(2) && test ! -s $(2)
	tclsh flow/check_stage.tcl $(1) route $(3)/6_final.slow.timing.rpt
	tclsh flow/check_stage.tcl $(1) route $(3)/6_final.fast.timing.rpt
	signoff run signoff/$(1).toml --only $(LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci-$(1)-layout
endef

# The engine is laid out afresh from its RTL, through detailed routing and the
# timing ECO stage, whose Vt swaps leave the router's wires as they are. The
# top waits for the engine's views.
ci-engine-layout:
	$(MAKE) place-engine
	$(MAKE) check-floorplan LEVEL=$(ENGINE)
	tclsh flow/check_stage.tcl $(ENGINE) place $(call PLACED,$(ENGINE)).timing.rpt
	signoff run signoff/$(ENGINE).toml --early $(call PLACED,$(ENGINE)).def -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci-$(ENGINE)-early
	$(MAKE) final-engine abstract-engine
	$(call ci_routed,$(ENGINE),$(call ROUTE_DRC,$(ENGINE)),$(ENGINE_STAGES))

ci-engine: ci-engine-layout
	$(MAKE) equiv-engine
	$(MAKE) scan-check-engine

ci-top: ci-engine-layout
	$(MAKE) place-top
	$(MAKE) check-floorplan LEVEL=$(TOP)
	tclsh flow/check_stage.tcl $(TOP) place $(call PLACED,$(TOP)).timing.rpt
	signoff run signoff/$(TOP).toml --early $(call PLACED,$(TOP)).def -j $(SIGNOFF_JOBS) --out build/signoff/ci-$(TOP)-early
	$(MAKE) final-top
	$(call ci_routed,$(TOP),$(call ROUTE_DRC,$(TOP)),$(TOP_STAGES))
	$(MAKE) equiv-top
	$(MAKE) scan-check-top

# ------------------------------------------------------------------------------
# Measurements beside sign-off
# ------------------------------------------------------------------------------
# Each level's sign-off run leaves its netlist, parasitics and drop figures in
# its folder. These targets time both levels flat and hold the signed-off
# layouts to the targets that sign-off does not measure. make -k measure runs
# every one of them and fails at the end if any failed.
ENGINE_SIGNOFF ?= build/signoff/$(ENGINE)
TOP_SIGNOFF    ?= build/signoff/$(TOP)
MEASURE_DIR     = build/measure
MEASURE_THREADS = 2
FLAT_RUNS       = func-SS func-FF shift-SS shift-FF

.PHONY: measure flat-timing latency-table cell-shares ir-shares

measure: flat-timing latency-table cell-shares ir-shares

# measure_session MODE CORNER SCRIPT: one session of the layout tool on both
# levels linked flat, with the engine's Liberty of that corner (SRAMs included)
corner_role = $(if $(filter SS,$(1)),SLOW,FAST)
define measure_session
	mkdir -p $(MEASURE_DIR)
	MEASURE_LIBS="$$($(call orfs,$(ENGINE)) print-$(call corner_role,$(2))_LIB_FILES | sed -n 's/^[A-Z_]*: //p')" \
	MEASURE_TOP=$(TOP) MEASURE_BLOCK=$(ENGINE) MEASURE_MODE=$(1) MEASURE_CORNER=$(2) \
	MEASURE_NETLISTS="$(ENGINE_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v" \
	MEASURE_SPEF=$(TOP_SIGNOFF)/parasitics/$(2).spef \
	MEASURE_BLOCK_SPEF=$(ENGINE_SIGNOFF)/parasitics/$(2).spef \
	MEASURE_SDC=constraints/$(TOP).$(1).sdc MEASURE_OUT=$(MEASURE_DIR) \
	  $(PNR_TOOL) -threads $(MEASURE_THREADS) -exit flow/measure/$(3).tcl \
	  > $(MEASURE_DIR)/$(3)_$(1)_$(2).log 2>&1; \
	status=$$?; grep -E '^(PASS|OPEN|FAIL)' $(MEASURE_DIR)/$(3)_$(1)_$(2).log; exit $$status
endef

# Setup and hold of both levels in each mode at SS and FF
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing-%:
	$(call measure_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),flat_timing)

# scan_en from its port to the SE pin of every scan flip-flop and clock gate,
# at the shift period with its input delay, setup and hold at SS and FF
.PHONY: scan-en-timing
measure: scan-en-timing

scan-en-timing: scan-en-timing-SS scan-en-timing-FF

scan-en-timing-%:
	$(call measure_session,shift,$*,scan_en_timing)

# Clock arrival at the engine pins and SRAM groups, judged at SS
latency-table: latency-table-SS latency-table-FF

latency-table-%:
	$(call measure_session,func,$*,latency_table)

# The engine alone with three drives at its clock port, from its constraints
# without their driving cells (Specification 7.2)
.PHONY: engine-drive
measure: engine-drive

engine-drive:
	mkdir -p $(MEASURE_DIR)
	grep -v '^ *set_driving_cell' constraints/$(ENGINE).func.sdc > $(MEASURE_DIR)/$(ENGINE).undriven.sdc
	MEASURE_LIBS="$$($(call orfs,$(ENGINE)) print-SLOW_LIB_FILES | sed -n 's/^[A-Z_]*: //p')" \
	MEASURE_TOP=$(ENGINE) MEASURE_MODE=func MEASURE_CORNER=SS \
	MEASURE_NETLISTS=$(ENGINE_SIGNOFF)/layout/final.v MEASURE_SPEF=$(ENGINE_SIGNOFF)/parasitics/SS.spef \
	MEASURE_SDC=$(MEASURE_DIR)/$(ENGINE).undriven.sdc MEASURE_OUT=$(MEASURE_DIR) \
	  $(PNR_TOOL) -threads $(MEASURE_THREADS) -exit flow/measure/engine_drive.tcl \
	  > $(MEASURE_DIR)/engine_drive_SS.log 2>&1; \
	status=$$?; grep -E '^(FAIL|engine drive)' $(MEASURE_DIR)/engine_drive_SS.log; exit $$status

# The engine's signal pins against those of release 1.0, so that the block's
# integration does not change. Size and supply pins follow the outline.
.PHONY: pin-check
measure: pin-check

pin-check: $(ENGINE_VIEWS)
	mkdir -p $(MEASURE_DIR)
	python3 flow/measure/lef_pins.py --signals flow/$(ENGINE)/pins_release_1.0.txt build/$(ENGINE)/abstract/$(ENGINE).lef \
	  > $(MEASURE_DIR)/pin_check.txt; status=$$?; cat $(MEASURE_DIR)/pin_check.txt; exit $$status

# SLVT share, hold buffers, utilization and channels of each level
level_lefs = $$($(call orfs,$(1)) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p')

cell-shares:
	python3 flow/measure/cell_shares.py --level $(ENGINE) --def $(ENGINE_SIGNOFF)/layout/final.def \
	  --lef $(call level_lefs,$(ENGINE)) --start build/$(ENGINE)/synth.v
	python3 flow/measure/cell_shares.py --level $(TOP) --def $(TOP_SIGNOFF)/layout/final.def \
	  --lef $(call level_lefs,$(TOP)) --block $(ENGINE)

# Static drop of both levels against their shares of the 3%
ir-shares:
	python3 flow/measure/ir_shares.py --engine $(ENGINE_SIGNOFF) --top $(TOP_SIGNOFF)

# Tables of the engine pins, spine hops and port budgets name the runs that
# MEASURE_RUN gives. The flat runs read the engine's constraints as its
# sign-off applied them.
MEASURE_RUN ?=
export MEASURE_RUN

flat-timing-%: export MEASURE_BLOCK_SDC = $(ENGINE_SIGNOFF)/timing/$(word 1,$(subst -, ,$*))/SS/effective.sdc

# The top on the engine's timing model, against the flat figures that
# flat-timing-func-CORNER writes for the same corner
ENGINE_MODEL_SS ?= build/$(ENGINE)/abstract/$(ENGINE)_slow.lib
ENGINE_MODEL_FF ?= build/$(ENGINE)/abstract/$(ENGINE)_fast.lib

.PHONY: model-timing

measure: model-timing

model-timing: model-timing-SS model-timing-FF

model-timing-%:
	mkdir -p $(MEASURE_DIR)
	MEASURE_LIBS="$$($(call orfs,$(ENGINE)) print-$(call corner_role,$*)_LIB_FILES | sed -n 's/^[A-Z_]*: //p') $(ENGINE_MODEL_$*)" \
	MEASURE_TOP=$(TOP) MEASURE_BLOCK=$(ENGINE) MEASURE_MODE=func MEASURE_CORNER=$* \
	MEASURE_NETLISTS=$(TOP_SIGNOFF)/layout/final.v MEASURE_SPEF=$(TOP_SIGNOFF)/parasitics/$*.spef \
	MEASURE_SDC=constraints/$(TOP).func.sdc MEASURE_OUT=$(MEASURE_DIR) MEASURE_FLAT=$(MEASURE_DIR)/ports_func_$*.tsv \
	  $(PNR_TOOL) -threads $(MEASURE_THREADS) -exit flow/measure/model_timing.tcl \
	  > $(MEASURE_DIR)/model_timing_func_$*.log 2>&1; \
	status=$$?; grep -E '^(FAIL|The largest)' $(MEASURE_DIR)/model_timing_func_$*.log; exit $$status

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# GDS, LEF, Liberty, netlists, parasitics and constraints of both levels, made
# from the built databases and the sign-off folders into build/handoff with a
# manifest. The runs and commits that the databases come from must be named.
HANDOFF_DIR      = build/handoff
HANDOFF_LOGS     = build/handoff-logs
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func shift
ABSTRACT_MASTERS = fakeram*
ENGINE_DB       ?= $(ENGINE_STAGES)/6_final.odb
TOP_DB          ?= build/$(TOP)/stages/6_final.odb
ENGINE_GDS      ?= build/$(ENGINE)/final.gds
TOP_GDS         ?= build/$(TOP)/final.gds
TOP_DEF         ?= build/$(TOP)/final.def
ENGINE_RUN      ?=
ENGINE_COMMIT   ?=
TOP_RUN         ?=
TOP_COMMIT      ?=
HANDOFF_COMMIT  := $(shell git rev-parse --short HEAD)

.PHONY: handoff

# handoff_libs CORNER: the engine's cell and SRAM views of one corner
handoff_libs = $$($(call orfs,$(ENGINE)) $(if $(filter TT,$(1)),print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS,print-$(call corner_role,$(1))_LIB_FILES) \
	| sed -n 's/^[A-Z_]*: //p')

# record FILE SOURCE RUN COMMIT: one line of the manifest's sources
record = printf '%s\t%s\t%s\t%s\n' "$(1)" "$(2)" "$(3)" "$(4)" >> $(HANDOFF_LOGS)/sources.tsv

# handoff_model CORNER: the engine's timing model, and at SS its LEF
define handoff_model
	VIEW_LEVEL=$(ENGINE) VIEW_DB=$(ENGINE_DB) VIEW_OUT=$(HANDOFF_DIR)/lib VIEW_CORNER=$(1) \
	VIEW_LIBS="$(call handoff_libs,$(1))" VIEW_RCX="$$($(call orfs,$(ENGINE)) print-RCX_RULES | sed -n 's/^[A-Z_]*: //p')" \
	VIEW_SDC=constraints/$(ENGINE).func.sdc $(if $(filter SS,$(1)),VIEW_LEF=$(HANDOFF_DIR)/lef/$(ENGINE).lef) \
	  $(PNR_TOOL) -threads $(MEASURE_THREADS) -exit flow/handoff/views.tcl > $(HANDOFF_LOGS)/$(ENGINE)_$(1).log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/$(ENGINE)_$(1).log; exit 1; }
	$(call record,lib/$(ENGINE)_$(1).lib,$(ENGINE_DB) by flow/handoff/views.tcl,$(ENGINE_RUN),$(ENGINE_COMMIT))
endef

# handoff_level LEVEL SIGNOFF RUN COMMIT: netlist, parasitics and constraints
define handoff_level
	cp $(2)/layout/final.v $(HANDOFF_DIR)/netlist/$(1).v
	$(call record,netlist/$(1).v,$(2)/layout/final.v,$(3),$(4))
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(2)/parasitics/$$corner.spef $(HANDOFF_DIR)/spef/$(1).$$corner.spef || exit 1; \
	  $(call record,spef/$(1).$$corner.spef,$(2)/parasitics/$$corner.spef,$(3),$(4)); \
	done
	for mode in $(HANDOFF_MODES); do \
	  cp constraints/$(1).$$mode.sdc $(HANDOFF_DIR)/sdc/$(1).$$mode.sdc || exit 1; \
	  $(call record,sdc/$(1).$$mode.sdc,constraints/$(1).$$mode.sdc,$(3),checkout $(HANDOFF_COMMIT)); \
	  cp $(2)/timing/$$mode/SS/effective.sdc $(HANDOFF_DIR)/sdc/$(1).$$mode.applied.sdc || exit 1; \
	  $(call record,sdc/$(1).$$mode.applied.sdc,$(2)/timing/$$mode/SS/effective.sdc,$(3),$(4)); \
	done
endef

handoff:
	@test -n "$(ENGINE_RUN)" -a -n "$(ENGINE_COMMIT)" -a -n "$(TOP_RUN)" -a -n "$(TOP_COMMIT)" \
	  || { echo "FAIL name the layout runs and their commits: ENGINE_RUN, ENGINE_COMMIT, TOP_RUN, TOP_COMMIT"; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef sdc) $(HANDOFF_LOGS)
	$(call handoff_model,SS)
	$(call handoff_model,TT)
	$(call handoff_model,FF)
	$(call record,lef/$(ENGINE).lef,$(ENGINE_DB) by flow/handoff/views.tcl,$(ENGINE_RUN),$(ENGINE_COMMIT))
	VIEW_LEVEL=$(TOP) VIEW_DB=$(TOP_DB) VIEW_OUT=$(HANDOFF_DIR)/lef VIEW_LEF=$(HANDOFF_DIR)/lef/$(TOP).lef \
	  $(PNR_TOOL) -threads 1 -exit flow/handoff/views.tcl > $(HANDOFF_LOGS)/$(TOP)_lef.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/$(TOP)_lef.log; exit 1; }
	$(call record,lef/$(TOP).lef,$(TOP_DB) by flow/handoff/views.tcl,$(TOP_RUN),$(TOP_COMMIT))
	python3 flow/handoff/merge_gds.py --top $(TOP_GDS) --block $(ENGINE_GDS) --block-name $(ENGINE) \
	  --def $(TOP_DEF) --abstract '$(ABSTRACT_MASTERS)' --out $(HANDOFF_DIR)/gds/$(TOP).gds
	$(call record,gds/$(TOP).gds,$(TOP_GDS) with $(ENGINE_GDS) merged,$(TOP_RUN) with $(ENGINE_RUN),$(TOP_COMMIT) and $(ENGINE_COMMIT))
	$(call handoff_level,$(ENGINE),$(ENGINE_SIGNOFF),$(ENGINE_RUN),$(ENGINE_COMMIT))
	$(call handoff_level,$(TOP),$(TOP_SIGNOFF),$(TOP_RUN),$(TOP_COMMIT))
	python3 flow/handoff/manifest.py --dir $(HANDOFF_DIR) --sources $(HANDOFF_LOGS)/sources.tsv \
	  --commit "$(HANDOFF_COMMIT)$$(git diff --quiet HEAD -- . || echo ', with changes not committed')"

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------
# Each chain of a level's final netlist is traced from scan_in to scan_out and
# then flushed in the simulator at the shift clock. The top runs with the
# engine's netlist in all four places. TOP_FINAL may name another top netlist.
.PHONY: scan-check-engine scan-check-top

SCAN_CELLS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS  = $(wildcard $(SCAN_CELLS)/asap7sc7p5t_*.v) $(SCAN_CELLS)/empty.v
ENGINE_FINAL ?= $(ENGINE_RESULTS)/6_final.v
TOP_FINAL   ?= $(call results,$(TOP))/6_final.v

# scan_check LEVEL NETLIST BLOCKS: trace the chains, then shift through them
define scan_check
	mkdir -p build/scan/$(1)
	rm -f build/scan/$(1)/sim.log
	python3 tb/scan/scan_trace.py --netlist $(2) $(foreach block,$(3),--block $(block)) \
	  --models $(SCAN_MODELS) --memories $(wildcard tb/models/*.v) --out build/scan/$(1) \
	  > build/scan/$(1)/trace.log 2>&1 || { cat build/scan/$(1)/trace.log; exit 1; }
	cat build/scan/$(1)/trace.log
	$(call sim_scan,build/scan/$(1)) > build/scan/$(1)/sim.log 2>&1 || { cat build/scan/$(1)/sim.log; exit 1; }
	cat build/scan/$(1)/sim.log
	grep -q "^SCAN PASS" build/scan/$(1)/sim.log
endef

scan-check-engine: $(ENGINE_FINAL)
	$(call scan_check,$(ENGINE),$(ENGINE_FINAL))

scan-check-top: $(TOP_FINAL) $(ENGINE_FINAL)
	$(call scan_check,$(TOP),$(TOP_FINAL),$(ENGINE_FINAL))

# ------------------------------------------------------------------------------
# Equivalence with the RTL
# ------------------------------------------------------------------------------
# Each level's final netlist against its RTL, with the engine a black box at
# the top. ENGINE_FINAL or TOP_FINAL may name another netlist, such as one
# written from a placed database.
.PHONY: equiv-engine equiv-engine-synth equiv-top

equiv-engine: $(ENGINE_FINAL)
	$(call equiv_level,$(ENGINE),clk,,$(ENGINE_FINAL))

# The synthesized netlist against the RTL, which separates a fault of
# synthesis from one of the layout
equiv-engine-synth: build/$(ENGINE)/synth.v
	$(call equiv_level,$(ENGINE),clk,,build/$(ENGINE)/synth.v,$(ENGINE)-synth)

equiv-top: $(TOP_FINAL)
	$(call equiv_level,$(TOP),clk hclk,$(ENGINE),$(TOP_FINAL))

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Both levels to GDS, the engine signed off whole and then the top, then the
# project's own measurements and checks. An ECO named by ECO is then built on
# the engine and signed off with its own configuration. Every step runs, and
# the target fails at the end if any failed.
SIGNOFF_WHOLE_JOBS ?= 8

.PHONY: signoff

signoff:
	$(MAKE) final-top abstract-engine
	status=0; \
	signoff run signoff/$(ENGINE).toml -j $(SIGNOFF_WHOLE_JOBS) --record --out build/signoff/$(ENGINE) || status=1; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_WHOLE_JOBS) --record --out build/signoff/$(TOP) || status=1; \
	$(MAKE) -k measure scan-check-engine scan-check-top equiv-engine equiv-engine-synth equiv-top reset-check \
	  || status=1; \
	$(if $(ECO),$(MAKE) -k eco-signoff eco-equiv eco-pin-arcs || status=1;) \
	exit $$status

# ------------------------------------------------------------------------------
# Engine at other sizes
# ------------------------------------------------------------------------------
# The engine synthesized with the sign-off script at other LANES, and its
# cells by unit beside the 3-lane netlist. No layout is made at these sizes.
SIZES = 5 8 10

.PHONY: synth-sizes

synth-sizes: build/$(ENGINE)/synth.v
	for lanes in $(SIZES); do \
	  mkdir -p build/sizes/L$$lanes && $(call synth_sized,$(ENGINE),$$lanes,build/sizes/L$$lanes) || exit 1; \
	done
	python3 flow/measure/unit_cells.py 3=build/$(ENGINE)/synth.v \
	  $(foreach lanes,$(SIZES),$(lanes)=build/sizes/L$(lanes)/synth.v) > build/sizes/unit_cells.rst
	cat build/sizes/unit_cells.rst

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------
# Each proof binds a checker into one unit of the RTL (abc pdr through
# SymbiYosys, files in tb/formal). Units with clock gates read the gate's
# wrapper and cell model, and each gated register becomes one on clk with the
# gate's latched enable, since the engine takes a single clock. A proof passes
# only when its status reads PASS: a failure, an undecided result, an error
# or PROOF_LIMIT seconds without an answer all fail it. make proofs runs every
# proof, lists result and time in build/formal/proofs.txt and fails at the
# end if any proof did not pass.
PROOFS      = kribi_lms_pair kribi_sm_reset kribi_sm_state kribi_rebase_booth
PROOF_LIMIT = 600

.PHONY: proofs

proofs:
	mkdir -p build/formal
	status=0; \
	for proof in $(PROOFS); do \
	  $(MAKE) --no-print-directory proof-$$proof || status=1; \
	done; \
	cat $(foreach proof,$(PROOFS),build/formal/$(proof).result) > build/formal/proofs.txt; \
	exit $$status

proof-%:
	mkdir -p build/formal
	rm -f build/formal/$*.result
	start=$$(date +%s); \
	(cd tb/formal && timeout $(PROOF_LIMIT) sby -f -d $(CURDIR)/build/formal/$* $*.sby) > build/formal/$*.log 2>&1; \
	result=$$(cut -d ' ' -f 1 build/formal/$*/status 2>/dev/null); \
	echo "proof $* $${result:-NONE} $$(( $$(date +%s) - start )) s" | tee build/formal/$*.result; \
	[ "$$result" = PASS ] || { grep -E "failed|ERROR|DONE" build/formal/$*.log | tail -n 5; exit 1; }

# ------------------------------------------------------------------------------
# Clock gate activity
# ------------------------------------------------------------------------------
# Every bench run of design.json and the reset check's runs, with a probe on
# each clock gate. The report lists the runs that enable each gated group out
# of reset, and fails when no bench run enables every gate of a group.
.PHONY: gate-activity

gate-activity: SIM4_EXTRA = tb/gates/kribi_gate_probe.sv
gate-activity:
	rm -rf build/gate-activity
	mkdir -p build/gate-activity
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	while read -r test args; do \
	  log=build/gate-activity/$$(printf '%s' "$${test#+test=}$${args:+_$$args}" | tr -cs 'A-Za-z0-9_' '_').log; \
	  $(call sim4,$${test#+test=} $$args) > $$log 2>&1 || true; \
	done
	for order in $(RESET_ORDERS); do \
	  $(call sim4,random_start +order=$$order) > build/gate-activity/reset_check_$$order.log 2>&1 || true; \
	done
	for test in $(RESET_CASES); do \
	  $(call sim4,$$test) > build/gate-activity/reset_check_$$test.log 2>&1 || true; \
	done
	python3 tb/gates/gate_report.py build/gate-activity

# ------------------------------------------------------------------------------
# Clock gate check
# ------------------------------------------------------------------------------
# The engine and the top, each under random legal input, are simulated as they
# are and as their RTL stood before the clock gates (GATE_CHECK_BASE). Output
# data is compared while it is valid, and every other output in every cycle,
# which fails if a gated register misses an edge that it needs. A gate that
# passes every edge is no reference, since a gated register has no enable of
# its own and would then load in every cycle.
.PHONY: gate-check gate-check-engine gate-check-top

GATE_CHECK_RTL  = rtl/kribi_pkg.sv rtl/kribi_lanes_pkg.sv $(filter-out %_pkg.sv,$(RTL)) $(wildcard tb/models/*.v)
GATE_CHECK_BASE = b3f32c9

gate-check: gate-check-engine gate-check-top

# gate_check LEVEL: both builds of the level's check top, then the comparison
define gate_check
	rm -rf build/gate-check/$(1)
	mkdir -p build/gate-check/$(1)
	cat $(GATE_CHECK_RTL) tb/cells/*.v tb/gates/kribi_gate_$(1)_check.sv > build/gate-check/$(1)/gated.sv
	for file in rtl/kribi_pkg.sv rtl/kribi_lanes_pkg.sv \
	    $$(git ls-tree --name-only $(GATE_CHECK_BASE) rtl/ | grep -v '_pkg.sv$$'); do \
	  git show $(GATE_CHECK_BASE):$$file || exit 1; \
	done > build/gate-check/$(1)/reference.sv
	cat $(wildcard tb/models/*.v) tb/gates/kribi_gate_$(1)_check.sv >> build/gate-check/$(1)/reference.sv
	$(call sim_compare,build/gate-check/$(1),kribi_gate_$(1)_check) > build/gate-check/$(1)/compare.log 2>&1 || \
	  { tail -n 20 build/gate-check/$(1)/compare.log; exit 1; }
	tail -n 1 build/gate-check/$(1)/compare.log
endef

gate-check-engine:
	$(call gate_check,engine)

gate-check-top:
	$(call gate_check,top)

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------
# The bench asserts that out_valid, out_start, hreadyout and hresp are never
# unknown once reset has acted; in four states an X reaching them fails.
.PHONY: reset-check

# Each order of the resets runs from an unknown start and from random ones.
# quiet_phase adds quiet blocks, so that the Sherman-Morrison unit and the
# quiet read of the input buffer also start from unknown values.
RESET_ORDERS = both ahb_first core_first
RESET_SEEDS  = 1 2 3
RESET_CASES  = registers quiet_phase

reset-check:
	mkdir -p build/reset-check
	for order in $(RESET_ORDERS); do \
	  log=build/reset-check/random_start_$$order; \
	  $(call sim4,random_start +order=$$order) > $$log.log 2>&1; \
	  grep -q "BENCH PASS" $$log.log || { echo "reset-check: $$log.log fails"; exit 1; }; \
	  for seed in $(RESET_SEEDS); do \
	    $(call sim_random,random_start +order=$$order,$$seed) > $$log.seed$$seed.log 2>&1; \
	    grep -q "BENCH PASS" $$log.seed$$seed.log || { echo "reset-check: $$log.seed$$seed.log fails"; exit 1; }; \
	  done; \
	done
	for test in $(RESET_CASES); do \
	  $(call sim4,$$test) > build/reset-check/$$test.log 2>&1; \
	  grep -q "BENCH PASS" build/reset-check/$$test.log || { echo "reset-check: $$test.log fails"; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Engine port protocol
# ------------------------------------------------------------------------------
# Six runs of the top bench with the checker of tb/kribi_tb_ports.sv bound to
# every engine: framing errors, sm_late, G writes in traffic, a pivot fault,
# a random start, resets in every cycle of a G write, and pacing breaks. The
# probe is left out, since its lane start report fails on runs that join
# cases with gdata_edge. Every run goes ahead, and the target fails at the end
# unless each run exits 0, prints no error and ends with the bench's pass
# line. PORT_CHECK_ARGS=+port_counts adds a line of the events that each
# engine's rules saw, after that line.
PORT_CHECK_RUNS = gaps,sm_late_drop,sm_late_seq_en lane_wait,gdata,sm_late_gdata ceiling_pivot \
	random_start reset_edges pacing
PORT_CHECK_ARGS ?=

.PHONY: port-check

port-check: SIM4_SOURCES := $(filter-out tb/kribi_tb_probe.sv,$(SIM4_SOURCES))
port-check: SIM4_EXTRA = tb/kribi_tb_ports.sv
port-check:
	rm -rf build/port-check
	mkdir -p build/port-check
	status=0; \
	for test in $(PORT_CHECK_RUNS); do \
	  log=build/port-check/$$(printf '%s' "$$test" | tr -cs 'A-Za-z0-9_' '_').log; \
	  start=$$(date +%s); \
	  $(call sim4,$$test $(PORT_CHECK_ARGS)) > $$log 2>&1; \
	  result=$$?; \
	  if [ $$result -eq 0 ] && [ "$$(grep -v '^port counts' $$log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q '^ERROR\|%Error' $$log; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  echo "port-check $$test $$verdict $$(( $$(date +%s) - start )) s"; \
	  [ $$verdict = pass ] || grep -m 5 '^ERROR\|^BENCH' $$log; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Unit benches
# ------------------------------------------------------------------------------
UNIT_BENCHES = $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))

.PHONY: unit

unit: $(addprefix unit-,$(UNIT_BENCHES))

unit-%:
	mkdir -p build/unit
	$(call sim_unit,$*) > build/unit/$*.log 2>&1 || { cat build/unit/$*.log; exit 1; }
	grep -q "UNIT PASS" build/unit/$*.log

# ------------------------------------------------------------------------------
# Sherman-Morrison unit against release 1.2
# ------------------------------------------------------------------------------
# kribi_sm of release 1.2 and the one in SM_COSIM_RTL run side by side on the
# same random input within the unit's protocol, and every output is compared
# in every cycle. Release 1.2's RTL is taken from git history with its module
# names prefixed, so the target needs the repository's history and fails in a
# clone that lacks SM_COSIM_BASE. The unit has no parameter and reads no
# package, so one build serves every size. sm-cosim-long runs ten times the
# cycles.
SM_COSIM_BASE   = fab0ef9
SM_COSIM_SEED   ?= 1
SM_COSIM_CYCLES ?= 40000000
SM_COSIM_RTL    ?= rtl

.PHONY: sm-cosim sm-cosim-long

sm-cosim:
	rm -rf build/sm-cosim
	mkdir -p build/sm-cosim
	@git cat-file -e $(SM_COSIM_BASE)^{commit} 2>/dev/null || \
	  { echo "sm-cosim needs the repository's history: release 1.2 ($(SM_COSIM_BASE)) is not in this clone"; \
	    exit 1; }
	python3 tb/cosim/release_rtl.py $(SM_COSIM_BASE) kribi_sm r12_ build/sm-cosim/r12_kribi_sm.sv
	$(call sim_cosim,kribi_sm_cosim_tb,$(SM_COSIM_RTL),build/sm-cosim/r12_kribi_sm.sv,$(SM_COSIM_SEED),$(SM_COSIM_CYCLES)) \
	  '+base=release 1.2 ($(SM_COSIM_BASE))' > build/sm-cosim/cosim.log 2>&1; \
	status=$$?; \
	grep "^COSIM" build/sm-cosim/cosim.log || tail -n 20 build/sm-cosim/cosim.log; \
	[ $$status -eq 0 ] && grep -q "^COSIM PASS" build/sm-cosim/cosim.log

sm-cosim-long:
	$(MAKE) --no-print-directory sm-cosim SM_COSIM_CYCLES=400000000

# ------------------------------------------------------------------------------
# Sherman-Morrison unit, commit against commit
# ------------------------------------------------------------------------------
# Each pair OLD-NEW of SM_EQUIV_PAIRS checks kribi_sm of NEW against that of
# OLD, both taken from git history (so the target needs it). Every pair runs
# while the checks end equivalent or without an answer, the first difference
# stops the list, and build/sm-equiv/verdicts.txt lists each pair's verdicts.
# The target fails unless every pair is equivalent.
SM_EQUIV_PAIRS ?= 0b4b142-2494f5f 2494f5f-5304875 5304875-6d0ffdc 6d0ffdc-b01fb72 b01fb72-e78ffbc

.PHONY: sm-equiv

sm-equiv:
	mkdir -p build/sm-equiv
	rm -f build/sm-equiv/verdicts.txt
	status=0; \
	for pair in $(SM_EQUIV_PAIRS); do \
	  $(MAKE) --no-print-directory sm-equiv-$$pair > build/sm-equiv/$$pair.txt 2>&1; result=$$?; \
	  grep "^kribi_sm\|^sm-equiv" build/sm-equiv/$$pair.txt | sed "s/^/$$pair /" | tee -a build/sm-equiv/verdicts.txt; \
	  [ $$result -eq 0 ] || status=1; \
	  if [ $$result -ne 0 ] && ! grep -q "exit 2 in" build/sm-equiv/$$pair.txt; then \
	    echo "$$pair: stopped, see build/sm-equiv/$$pair" | tee -a build/sm-equiv/verdicts.txt; \
	    break; \
	  fi; \
	done; \
	exit $$status

sm-equiv-%:
	rm -rf build/sm-equiv/$*
	mkdir -p build/sm-equiv/$*/old build/sm-equiv/$*/new
	git archive $(word 1,$(subst -, ,$*)) rtl | tar -x -C build/sm-equiv/$*/old || \
	  { echo "sm-equiv: commit $(word 1,$(subst -, ,$*)) is not in this clone's history"; exit 1; }
	git archive $(word 2,$(subst -, ,$*)) rtl | tar -x -C build/sm-equiv/$*/new || \
	  { echo "sm-equiv: commit $(word 2,$(subst -, ,$*)) is not in this clone's history"; exit 1; }
	$(call equiv_rtl_pair,kribi_sm,build/sm-equiv/$*)

# ------------------------------------------------------------------------------
# Bench at other sizes
# ------------------------------------------------------------------------------
# The cases of tests/cases/LN, each on the design built at the size it was made
# for, with the pacing run where the rule binds (below 8 lanes). The model
# first checks the case files. Every run goes ahead, two sizes at a time, and
# the target fails at the end if any failed or lacks the bench's pass line.
LANES_SIZES = 3 4 5 6 7 8 9 10
LANES_CASES = idle_commit busy_commit paced eighth_commit
LANES_PACED = 3 4 5 6 7

# G_DATA writes about the lane start, made at 10 lanes only
LANES_EDGE  = 10
EDGE_CASES  = gdata_edge gdata_edge_lms

.PHONY: bench-lanes

bench-lanes:
	$(MAKE) -k -j 2 $(addprefix bench-lanes-,$(LANES_SIZES))

bench-lanes-%:
	rm -rf build/bench-lanes/L$*
	mkdir -p build/bench-lanes/L$*
	python3 model/kribi_model.py check $(addprefix tests/cases/L$*/,$(LANES_CASES) \
	  $(if $(filter $*,$(LANES_EDGE)),$(EDGE_CASES))) \
	  > build/bench-lanes/L$*/model.log 2>&1 || { cat build/bench-lanes/L$*/model.log; exit 1; }
	status=0; \
	for test in $(LANES_CASES) $(if $(filter $*,$(LANES_PACED)),pacing) \
	  $(if $(filter $*,$(LANES_EDGE)),$(EDGE_CASES)); do \
	  log=build/bench-lanes/L$*/$$test.log; \
	  start=$$(date +%s); \
	  $(call sim_lanes,$*,$$test,tests/cases/L$*) > $$log 2>&1 && grep -q "^BENCH PASS" $$log; \
	  result=$$?; \
	  if [ $$result -eq 0 ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  echo "bench-lanes L$* $$test $$verdict $$(( $$(date +%s) - start )) s"; \
	  [ $$result -eq 0 ] || grep -m 5 "^ERROR\|^BENCH" $$log; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Pacing benches at other sizes
# ------------------------------------------------------------------------------
# The top's and the engine's pacing benches on the design built at each size,
# one run at a time, since each holds 4 threads. Every run goes ahead, and the
# target fails at the end if any failed or lacks the bench's pass line.
PACE_SIZES   = 3 4 5 8 10
PACE_BENCHES = kribi_pace_tb kribi_engine_pace_tb

.PHONY: pace-lanes

pace-lanes:
	rm -rf build/pace-lanes
	mkdir -p build/pace-lanes
	status=0; \
	for lanes in $(PACE_SIZES); do \
	  for bench in $(PACE_BENCHES); do \
	    log=build/pace-lanes/L$$lanes.$$bench.log; \
	    start=$$(date +%s); \
	    $(call sim_unit_lanes,$$lanes,$$bench) > $$log 2>&1 && grep -q "^UNIT PASS" $$log; \
	    result=$$?; \
	    if [ $$result -eq 0 ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	    echo "pace-lanes L$$lanes $$bench $$verdict $$(( $$(date +%s) - start )) s"; \
	    [ $$result -eq 0 ] || grep -m 5 "^FAIL\|^ERROR" $$log; \
	  done; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Lane starts against refresh write bursts
# ------------------------------------------------------------------------------
# The top built at each size from 3 to 10 lanes, one run at a time, since each
# holds 4 threads. LANE_LATE_ARGS passes plusargs to every run (for example
# +allowed_late=0). Every size runs, and the target fails at the end if any
# failed or lacks the bench's pass line.
LANE_LATE_SIZES = 3 4 5 6 7 8 9 10
LANE_LATE_ARGS  =

.PHONY: lane-late

lane-late:
	rm -rf build/lane-late
	mkdir -p build/lane-late
	status=0; \
	for lanes in $(LANE_LATE_SIZES); do \
	  log=build/lane-late/L$$lanes.log; \
	  start=$$(date +%s); \
	  $(call sim_unit_lanes,$$lanes,kribi_lane_late_tb) $(LANE_LATE_ARGS) > $$log 2>&1 && grep -q "^UNIT PASS" $$log; \
	  result=$$?; \
	  if [ $$result -eq 0 ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  echo "lane-late L$$lanes $$verdict $$(( $$(date +%s) - start )) s"; \
	  grep -m 1 "^SUMMARY" $$log; \
	  [ $$result -eq 0 ] || grep -m 5 "^FAIL\|^ERROR" $$log; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Rebase margins at every size
# ------------------------------------------------------------------------------
# The engine's rebase bench built at each size from 3 to 10 lanes, two sizes
# at a time. Every size runs, build/rebase_margins.rst lists the least margin
# of each commit case and the writes of the window cases about each lane
# start, and the target fails at the end if any run failed.
# The rebase unit bench runs at each size too, since make unit checks its
# subband ends for one way only.
MARGIN_SIZES = 3 4 5 6 7 8 9 10

.PHONY: rebase-margins

rebase-margins:
	rm -rf build/rebase-margins
	mkdir -p build/rebase-margins
	status=0; \
	$(MAKE) -k -j 2 $(addprefix rebase-margins-,$(MARGIN_SIZES)) || status=1; \
	python3 flow/measure/rebase_margins.py $(foreach lanes,$(MARGIN_SIZES),build/rebase-margins/L$(lanes).log) \
	  > build/rebase_margins.rst || status=1; \
	cat build/rebase_margins.rst; \
	exit $$status

rebase-margins-%:
	mkdir -p build/rebase-margins
	$(call sim_unit_lanes,$*,kribi_rebase_tb) > build/rebase-margins/L$*.unit.log 2>&1 \
	  && grep -q "^UNIT PASS" build/rebase-margins/L$*.unit.log; \
	unit=$$?; \
	$(call sim_unit_lanes,$*,kribi_engine_rebase_tb) > build/rebase-margins/L$*.log 2>&1; \
	result=$$?; \
	grep "^case\|^FAIL" build/rebase-margins/L$*.log | sed "s/^/L$* /"; \
	[ $$unit -eq 0 ] || echo "L$* rebase unit bench FAIL, see build/rebase-margins/L$*.unit.log"; \
	[ $$unit -eq 0 ] && [ $$result -eq 0 ] && grep -q "^UNIT PASS" build/rebase-margins/L$*.log

# ------------------------------------------------------------------------------
# G_DATA wait states during a rebase
# ------------------------------------------------------------------------------
# The top's G_DATA bench at 3 and 8 lanes over GDATA_WAIT_PERIODS quiet
# periods, each ending in a commit with writes sent through its rebase. make
# unit runs it for one period at 3 lanes. Each run lists its figures, and the
# target fails if either run fails or lacks the pass line.
GDATA_WAIT_SIZES   = 3 8
GDATA_WAIT_PERIODS = 12

# ------------------------------------------------------------------------------
# G_DATA writes about the lane start
# ------------------------------------------------------------------------------
# The two gdata_edge cases on the top bench at 3 lanes and at 10, with the
# probe of tb/kribi_tb_probe.sv. Each log lists every write against the lane
# start s, its row and the word shown, counts the missed writes and checks
# each s against the lanes.
.PHONY: gdata-edge

gdata-edge:
	rm -rf build/gdata-edge
	mkdir -p build/gdata-edge
	python3 model/kribi_model.py check $(addprefix tests/cases/,$(EDGE_CASES)) \
	  $(addprefix tests/cases/L10/,$(EDGE_CASES)) > build/gdata-edge/model.log 2>&1 \
	  || { cat build/gdata-edge/model.log; exit 1; }
	status=0; \
	for test in $(EDGE_CASES); do \
	  for lanes in 3 10; do \
	    log=build/gdata-edge/L$$lanes.$$test.log; \
	    if [ $$lanes = 3 ]; then $(call sim4,$$test) > $$log 2>&1; \
	    else $(call sim_lanes,$$lanes,$$test,tests/cases/L$$lanes) > $$log 2>&1; fi; \
	    grep -q "^BENCH PASS" $$log || status=1; \
	    echo "gdata-edge L$$lanes $$test: $$(grep -h '^G_DATA writes:\|^BENCH' $$log | tr '\n' ' ')"; \
	  done; \
	done; \
	exit $$status

.PHONY: gdata-wait

gdata-wait:
	rm -rf build/gdata-wait
	mkdir -p build/gdata-wait
	status=0; \
	for lanes in $(GDATA_WAIT_SIZES); do \
	  log=build/gdata-wait/L$$lanes.log; \
	  $(call sim_unit_lanes,$$lanes,kribi_gdata_wait_tb) +periods=$(GDATA_WAIT_PERIODS) > $$log 2>&1 \
	    && grep -q "^UNIT PASS" $$log || status=1; \
	  grep -A 8 "^G_DATA wait states" $$log; \
	  grep "^FAIL" $$log || true; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Delays from the ports to the engines
# ------------------------------------------------------------------------------
# The top's port-edge bench at 3 and 10 lanes: the delays from in_* and from
# register writes to the engine pins, the cycles in which GAIN_s, the lane
# configuration, LAMBDA, QUIET and CTRL.seq_en take effect, and G_DATA writes
# cut short by hresetn. Each log holds the table of measured against stated
# figures, and the target fails unless every log has the pass line.
# PORT_EDGES_ARGS adds plusargs to both runs.
PORT_EDGES_SIZES = 3 10
PORT_EDGES_ARGS  =

.PHONY: port-edges

port-edges:
	rm -rf build/port-edges
	mkdir -p build/port-edges
	status=0; \
	for lanes in $(PORT_EDGES_SIZES); do \
	  log=build/port-edges/L$$lanes.log; \
	  $(call sim_unit_lanes,$$lanes,kribi_port_edges_tb) $(PORT_EDGES_ARGS) > $$log 2>&1; \
	  grep -q "^UNIT PASS" $$log || status=1; \
	  sed -n '/^Port edges at/,$$p' $$log | grep -v "^FAIL"; \
	  grep "^FAIL" $$log || true; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Register delays and transfer waits
# ------------------------------------------------------------------------------
# The top's register bench at 3 and 10 lanes: the delay of each row of the
# Interface Specification's field table, placed reads about a few of them,
# and the wait states and ERROR responses of its transfers. REG_DELAYS_ARGS
# passes plusargs to both runs, such as +wrong, which moves every stated
# figure by one. The target fails if either run fails or lacks the pass line.
REG_DELAYS_SIZES = 3 10
REG_DELAYS_ARGS  =

.PHONY: reg-delays

reg-delays:
	rm -rf build/reg-delays
	mkdir -p build/reg-delays
	status=0; \
	for lanes in $(REG_DELAYS_SIZES); do \
	  log=build/reg-delays/L$$lanes.log; \
	  start=$$(date +%s); \
	  $(call sim_unit_lanes,$$lanes,kribi_reg_delays_tb) $(REG_DELAYS_ARGS) > $$log 2>&1 \
	    && grep -q "^UNIT PASS" $$log || status=1; \
	  sed -n '/^Register delays/,$$p' $$log | grep -v "^  \(read\|write\) with hsize\|^  access [0-9]* with\|^  address phase"; \
	  grep "^FAIL" $$log | head -40 || true; \
	  echo "reg-delays L$$lanes: $$(grep -c '^FAIL' $$log) failures, $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status
