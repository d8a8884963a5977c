# ==============================================================================
# Makefile : synthesis, placement and views of both levels
# ==============================================================================

include tools/flow.mk
include tools/sim.mk

ENGINE = kribi_engine
TOP    = kribi
LEVEL ?= $(ENGINE)

results = build/$(1)/orfs/results/asap7/$(1)/base
RTL     = $(wildcard rtl/*.sv)

.PHONY: synth-engine synth-top place-engine place-top abstract-engine picture check-floorplan clean-engine clean-top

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
	rm -rf build/$(ENGINE)/orfs build/$(ENGINE)/stages build/$(ENGINE)/abstract

clean-top:
	rm -rf build/$(TOP)/orfs build/$(TOP)/stages

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Sources and bench at both levels, then each level synthesized, placed and
# held to its floorplan rules, its constraints (early sign-off) and its slack.
SIGNOFF_JOBS ?= 4
PLACED       = build/$(1)/stages/3_6_place_repair_timing

.PHONY: ci ci-sources ci-engine ci-top

ci: ci-sources ci-engine ci-top

ci-sources:
	signoff run signoff/$(ENGINE).toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci-$(ENGINE)-sources
	signoff run signoff/$(TOP).toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci-$(TOP)-sources

ci-engine: place-engine
	$(MAKE) check-floorplan LEVEL=$(ENGINE)
	tclsh flow/check_stage.tcl $(ENGINE) $(call PLACED,$(ENGINE)).timing.rpt
	signoff run signoff/$(ENGINE).toml --early $(call PLACED,$(ENGINE)).def -j $(SIGNOFF_JOBS) --out build/signoff/ci-$(ENGINE)-early

ci-top: place-top
	$(MAKE) check-floorplan LEVEL=$(TOP)
	tclsh flow/check_stage.tcl $(TOP) $(call PLACED,$(TOP)).timing.rpt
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
