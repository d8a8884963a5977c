# ==============================================================================
# Makefile : synthesis, placement and views of both levels
# ==============================================================================

include tools/flow.mk
include tools/sim.mk

# A stage whose report fails leaves no stage file behind.
.DELETE_ON_ERROR:

ENGINE = kribi_engine
TOP    = kribi
LEVEL ?= $(ENGINE)

results = build/$(1)/orfs/results/asap7/$(1)/base
RTL     = $(wildcard rtl/*.sv)

.PHONY: synth-engine synth-top place-engine place-top abstract-engine picture check-floorplan clean-engine clean-top
.PHONY: cts-engine grt-engine route-engine final-engine abstract-engine-routed

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth-engine: build/$(ENGINE)/synth.v
synth-top: build/$(TOP)/synth.v

build/$(ENGINE)/synth.v: $(RTL) constraints/$(ENGINE).func.sdc $(SYNTH_SCRIPT)
	mkdir -p build/$(ENGINE)
	$(call synth_level,$(ENGINE))

build/$(TOP)/synth.v: $(RTL) constraints/$(TOP).func.sdc $(SYNTH_SCRIPT)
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

place-top: build/$(TOP)/synth.v abstract-engine
	$(call place_level,$(TOP))

# ------------------------------------------------------------------------------
# Engine clock tree, routing and finishing
# ------------------------------------------------------------------------------
# Each stage is a file in build/kribi_engine/stages with its DEF, constraints
# and reports beside it, so a rerun starts from the stage whose inputs changed.
# The stock tree step reads 3_place.odb, which is the placement before timing
# repair, so the repaired placement is put in its place first.
ENGINE_STAGES  = build/$(ENGINE)/stages
ENGINE_RESULTS = $(call results,$(ENGINE))

# report_stage LEVEL STAGE: DEF, database, timing and clock reports
report_stage = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=report_$(2) \
	REPORT_STAGE=$(2) REPORT_DIR=$(CURDIR)/build/$(1)/stages

cts-engine: $(ENGINE_STAGES)/4_cts.odb
grt-engine: $(ENGINE_STAGES)/5_1_grt.odb
route-engine: $(ENGINE_STAGES)/5_3_fillcell.odb
final-engine: build/$(ENGINE)/final.gds build/$(ENGINE)/final.def

$(ENGINE_STAGES)/3_6_place_repair_timing.odb: build/$(ENGINE)/synth.v
	$(call place_level,$(ENGINE))

$(ENGINE_STAGES)/4_cts.odb: $(ENGINE_STAGES)/3_6_place_repair_timing.odb flow/common/pre_cts.tcl flow/common/post_cts.tcl \
    flow/report_clock.tcl flow/report_stage.tcl flow/$(ENGINE)/config.mk tools/flow.mk tools/repair_settings.tcl
	cp $(ENGINE_STAGES)/3_6_place_repair_timing.odb $(ENGINE_RESULTS)/3_place.odb
	$(call orfs,$(ENGINE)) $(orfs_cts) do-cts
	$(call report_stage,$(ENGINE),4_cts)

$(ENGINE_STAGES)/5_1_grt.odb: $(ENGINE_STAGES)/4_cts.odb
	$(call orfs,$(ENGINE)) do-5_1_grt
	$(call report_stage,$(ENGINE),5_1_grt)

$(ENGINE_STAGES)/5_2_route.odb: $(ENGINE_STAGES)/5_1_grt.odb tools/routed_repair.tcl
	$(call orfs,$(ENGINE)) $(orfs_route) do-5_2_route
	$(call report_stage,$(ENGINE),5_2_route)

$(ENGINE_STAGES)/5_3_fillcell.odb: $(ENGINE_STAGES)/5_2_route.odb
	$(call orfs,$(ENGINE)) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call report_stage,$(ENGINE),5_3_fillcell)

# Metal fill, the final report with extracted parasitics and the GDS
$(ENGINE_STAGES)/6_final.odb: $(ENGINE_STAGES)/5_3_fillcell.odb
	$(call orfs,$(ENGINE)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call report_stage,$(ENGINE),6_final)

build/$(ENGINE)/final.def build/$(ENGINE)/final.gds &: $(ENGINE_STAGES)/6_final.odb
	cp $(ENGINE_RESULTS)/6_final.def build/$(ENGINE)/final.def
	cp $(ENGINE_RESULTS)/6_final.gds build/$(ENGINE)/final.gds

# Views of the routed engine
abstract-engine-routed: $(ENGINE_STAGES)/6_final.odb
	$(MAKE) abstract-engine ABSTRACT_SOURCE=6_final

# ------------------------------------------------------------------------------
# Engine abstract
# ------------------------------------------------------------------------------
# LEF and one Liberty view a corner, each corner in a session of its own.
ABSTRACT_SOURCE ?= 3_6_place_repair_timing

abstract-engine:
	mkdir -p build/$(ENGINE)/abstract
	for corner in slow typ fast; do \
	  $(call orfs,$(ENGINE)) run RUN_SCRIPT=$(CURDIR)/flow/$(ENGINE)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=$(ABSTRACT_SOURCE) ABSTRACT_DIR=$(CURDIR)/build/$(ENGINE)/abstract || exit 1; \
	done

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
# Sources, bench and mutants at both levels, then each level synthesized, placed and
# held to its floorplan rules, its constraints (early sign-off) and its slack.
SIGNOFF_JOBS ?= 6
PLACED       = build/$(1)/stages/3_6_place_repair_timing
ROUTE_DRC    = build/$(ENGINE)/orfs/reports/asap7/$(ENGINE)/base/5_route_drc.rpt

.PHONY: ci ci-sources ci-engine ci-top

# ci-sources runs beside the engine's flow (make -j 2 ci); the top waits for
# the routed engine's views.
ci: ci-sources ci-engine ci-top

ci-sources:
	signoff run signoff/$(ENGINE).toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-$(ENGINE)-sources
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-$(TOP)-sources
	$(MAKE) reset-check

ci-engine:
	$(MAKE) place-engine
	$(MAKE) check-floorplan LEVEL=$(ENGINE)
	tclsh flow/check_stage.tcl $(ENGINE) place $(call PLACED,$(ENGINE)).timing.rpt
	signoff run signoff/$(ENGINE).toml --early $(call PLACED,$(ENGINE)).def -j $(SIGNOFF_JOBS) --out build/signoff/ci-$(ENGINE)-early
	$(MAKE) final-engine
	test -f $(ROUTE_DRC) && test ! -s $(ROUTE_DRC)
	tclsh flow/check_stage.tcl $(ENGINE) route $(ENGINE_STAGES)/6_final.timing.rpt

ci-top: ci-engine
	$(MAKE) place-top ABSTRACT_SOURCE=6_final
	$(MAKE) check-floorplan LEVEL=$(TOP)
	tclsh flow/check_stage.tcl $(TOP) place $(call PLACED,$(TOP)).timing.rpt
	signoff run signoff/$(TOP).toml --early $(call PLACED,$(TOP)).def -j $(SIGNOFF_JOBS) --out build/signoff/ci-$(TOP)-early

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------
# The bench asserts that out_valid, out_start, hreadyout and hresp are never
# unknown once reset has acted; in four states an X reaching them fails.
.PHONY: reset-check

reset-check:
	mkdir -p build/reset-check
	$(call sim4,random_start) > build/reset-check/random_start.log 2>&1
	grep -q "BENCH PASS" build/reset-check/random_start.log
	$(call sim4,registers) > build/reset-check/registers.log 2>&1
	grep -q "BENCH PASS" build/reset-check/registers.log
