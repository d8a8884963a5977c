# ==============================================================================
# equiv.mk : equivalence of a level's final netlist with the RTL
# ==============================================================================

EQCHECK_TOOL    = eqcheck
EQCHECK_THREADS = 2
EQCHECK_WALL_S  = 1200

# ------------------------------------------------------------------------------
# Libraries and sources
# ------------------------------------------------------------------------------
EQCHECK_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_SRAMS    = $(foreach sram,fakeram_256x64 fakeram7_256x32 fakeram7_256x34,$(EQCHECK_LIB_DIR)/$(sram).lib)
EQCHECK_CELLS    = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,$(EQCHECK_LIB_DIR)/asap7sc7p5t_$(group)))
EQCHECK_GATES    = $(EQCHECK_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
EQCHECK_PACKAGES = rtl/kribi_pkg.sv $(filter-out rtl/kribi_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))

eqcheck_comma := ,
eqcheck_space := $(subst ,, )
eqcheck_list   = [$(subst $(eqcheck_space),$(eqcheck_comma) ,$(strip $(patsubst %,'%',$(1))))]

# ------------------------------------------------------------------------------
# Netlist copy without scan
# ------------------------------------------------------------------------------
# Under scan_en = 0 the chains carry no function, so the copy drops the
# scan_out ports and puts each hardened block's scan_in pins back on the top's
# scan_in[7:0] as the RTL wires them. Otherwise the stitched chains would show
# as a difference at the block's pins. The rewrite reads the layout's and the
# synthesis's netlists alike.
eqcheck_unscan = perl -0pe 's/,\s*scan_out\)/)/; s/^(\s*)output (\[\d+:0\] )?scan_out;/$$1wire $$2scan_out;/m; \
	s/\.scan_in\(\{[^}]*\}\)/.scan_in(scan_in[7:0])/g'

# ------------------------------------------------------------------------------
# Open values of the RTL
# ------------------------------------------------------------------------------
# Every level is checked under golden_x: free, which holds only where the
# reference has no open value: no x (an x arm, a read past an end), no z, no
# undriven net and no full_case or parallel_case. The check stops before the
# proof when the reference's findings name one, or when there are none to read.
EQCHECK_OPEN_KINDS = x z undriven full_case parallel_case

# eqcheck_x_guard LEVEL: stop on an open value of the reference
define eqcheck_x_guard
	test -s build/eqcheck/$(1)/in/ref.findings || \
	  { echo "eqcheck $(1): the reference wrote no findings"; exit 1; }
	grep -E '^($(subst $(eqcheck_space),|,$(EQCHECK_OPEN_KINDS))) ' build/eqcheck/$(1)/in/ref.findings \
	  > build/eqcheck/$(1)/open_values.txt; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "eqcheck $(1): the RTL leaves values open:"; \
	  cat build/eqcheck/$(1)/open_values.txt; \
	  exit 1; \
	elif [ $$status -ne 1 ]; then \
	  echo "eqcheck $(1): the findings could not be read"; \
	  exit 1; \
	fi
endef

# ------------------------------------------------------------------------------
# Check of one level
# ------------------------------------------------------------------------------
# eqcheck_level LEVEL,CLOCKS,BLACK_BOXES,NETLIST[,RUN]
# RUN names the run folder, LEVEL by default. The run folder is resolved past the link of build/, since the checker
# refuses a path through a link, and its inputs lie one folder below it.
# Only exit 0 passes: 1 is a difference, 2 no answer within the budget.
#
# Job keys
#   mode: replace            each power-up of the netlist acts as one of the RTL
#   golden_x: free           the guard above leaves no x in the reference
#   coarse_cells: true       the reference holds word-level cells
#   clock                    every clock of the level
#   control_rule: off        two clocks at the top; glitches and crossings unchecked
#   constants: {scan_en: 0}  the chains carry no function in mission mode
#   hints                    stages of the repeated synthesis guide the search
define eqcheck_level
	rm -rf build/eqcheck/$(or $(5),$(1))
	mkdir -p build/eqcheck/$(or $(5),$(1))/in

	$(SYNTH_TOOL) tools/eqcheck_ref.tcl $(1) build/eqcheck/$(or $(5),$(1))/synth $(EQCHECK_THREADS) $(SYNTH_EFFORT) \
	  > build/eqcheck/$(or $(5),$(1))/synth.log 2>&1
	cmp -s build/eqcheck/$(or $(5),$(1))/synth/synth.v build/$(1)/synth.v || \
	  echo "eqcheck $(1): build/$(1)/synth.v differs from a synthesis of the current sources"

	$(SYNTH_TOOL) ref --top $(1) $(addprefix --blackbox ,$(3)) -I rtl -y rtl $(addprefix --lib ,$(EQCHECK_GATES) $(EQCHECK_SRAMS)) \
	  --remove-port scan_out --findings build/eqcheck/$(or $(5),$(1))/in/ref.findings -o build/eqcheck/$(or $(5),$(1))/in/ref.v \
	  $(EQCHECK_PACKAGES) rtl/$(1).sv > build/eqcheck/$(or $(5),$(1))/ref.log 2>&1
	$(call eqcheck_x_guard,$(or $(5),$(1)))

	$(eqcheck_unscan) $(4) > build/eqcheck/$(or $(5),$(1))/in/net.v

	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: $(call eqcheck_list,$(EQCHECK_CELLS) $(EQCHECK_SRAMS))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(call eqcheck_list,$(2))" \
	  $(if $(word 2,$(2)),"control_rule: off") \
	  "constants: {scan_en: 0}" \
	  "hints: ['synth/stages']" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  "threads: $(EQCHECK_THREADS)" \
	  "budget_wall_s: $(EQCHECK_WALL_S)" \
	  > build/eqcheck/$(or $(5),$(1))/job.yaml

	cd build/eqcheck/$(or $(5),$(1)) && cd "$$(pwd -P)" && \
	  { $(EQCHECK_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h "Verdict" eqcheck.out | tail -n 1; \
	    echo "eqcheck $(1): exit $$status"; exit $$status; }
endef

# ------------------------------------------------------------------------------
# Check of two netlists of one level
# ------------------------------------------------------------------------------
# eqcheck_netlists LEVEL,CLOCKS,GOLDEN,CANDIDATE,RUN
# Two gate netlists of one level, both without scan, such as a functional
# ECO's final netlist against the synthesis of its patched sources. Chained
# with the check of that synthesis against the RTL, it proves the final
# netlist against the RTL, since each power-up of the candidate acts as one of
# the golden at both steps. Only exit 0 passes.
define eqcheck_netlists
	rm -rf build/eqcheck/$(5)
	mkdir -p build/eqcheck/$(5)/in
	$(eqcheck_unscan) $(3) > build/eqcheck/$(5)/in/golden.v
	$(eqcheck_unscan) $(4) > build/eqcheck/$(5)/in/net.v

	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/golden.v']" \
	  "  - ['in/net.v']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: $(call eqcheck_list,$(EQCHECK_CELLS) $(EQCHECK_SRAMS))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "clock: $(call eqcheck_list,$(2))" \
	  $(if $(word 2,$(2)),"control_rule: off") \
	  "constants: {scan_en: 0}" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  "threads: $(EQCHECK_THREADS)" \
	  "budget_wall_s: $(EQCHECK_WALL_S)" \
	  > build/eqcheck/$(5)/job.yaml

	cd build/eqcheck/$(5) && cd "$$(pwd -P)" && \
	  { $(EQCHECK_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h "Verdict" eqcheck.out | tail -n 1; \
	    echo "eqcheck $(5): exit $$status"; exit $$status; }
endef

# ------------------------------------------------------------------------------
# Names used by the project's Makefile
# ------------------------------------------------------------------------------
# equiv_level LEVEL,CLOCKS,BLACK_BOXES,NETLIST[,RUN]
equiv_level = $(call eqcheck_level,$(1),$(2),$(3),$(4),$(5))

# equiv_netlists LEVEL,CLOCKS,GOLDEN,CANDIDATE,RUN
equiv_netlists = $(call eqcheck_netlists,$(1),$(2),$(3),$(4),$(5))

# ------------------------------------------------------------------------------
# Unit of one commit against the same unit of another
# ------------------------------------------------------------------------------
# eqcheck_rtl_pair UNIT,DIR: DIR/old/rtl and DIR/new/rtl hold the RTL of two
# commits. The new RTL is synthesized, and two checks run: that netlist
# against the new RTL (mode replace, as for a level), then the old RTL against
# that netlist from reset (mode reset). Registers that no reset sets may take
# any value chosen after the reset in the old RTL, which the checker marks as
# a weaker claim: the commits drop or narrow such registers, and before their
# first load an old one can show at a port (the top bit of a diagonal W word
# before the subband's first refresh). Exit 0 is equivalent, 1 a difference,
# 2 no answer within the budget. Each line that it prints for the Makefile
# begins with UNIT.
#
# Unlike a level's check, an open value of either commit's RTL is listed and
# the check goes on, since a commit of the past cannot be mended. Under
# golden_x: free the netlist must agree whatever such a value holds, so it
# can only make a pass harder. 6d0ffdc and b01fb72 leave one open index in
# the refresh, which e78ffbc mended.
EQCHECK_UNIT_THREADS = 4
EQCHECK_UNIT_WALL_S  = 1200
EQCHECK_UNIT_LIBS    = $(EQCHECK_GATES) $(EQCHECK_LIB_DIR)/fakeram7_256x34.lib

define eqcheck_rtl_pair
	mkdir -p $(2)/in
	$(SYNTH_TOOL) tools/eqcheck_unit.tcl $(1) $(2)/new/rtl $(2)/in/synth $(EQCHECK_UNIT_THREADS) > $(2)/synth.log 2>&1 \
	  || { tail -n 5 $(2)/synth.log; exit 1; }

	for side in old new; do \
	  $(SYNTH_TOOL) ref --top $(1) -I $(2)/$$side/rtl -y $(2)/$$side/rtl $(addprefix --lib ,$(EQCHECK_UNIT_LIBS)) \
	    --findings $(2)/in/$$side.findings -o $(2)/in/$$side.v $(2)/$$side/rtl/kribi_pkg.sv $(2)/$$side/rtl/$(1).sv \
	    > $(2)/ref_$$side.log 2>&1 || { tail -n 5 $(2)/ref_$$side.log; exit 1; }; \
	  test -s $(2)/in/$$side.findings || { echo "$(1): the $$side reference wrote no findings"; exit 1; }; \
	  if grep -E '^($(subst $(eqcheck_space),|,$(EQCHECK_OPEN_KINDS))) ' $(2)/in/$$side.findings; then \
	    echo "$(1): the $$side RTL leaves values open, each held to every value it can take"; \
	  fi; \
	done

	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/new.v', 'in/new.v.boxes']" \
	  "  - ['in/synth/synth.v', 'in/new.v.boxes']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: $(call eqcheck_list,$(EQCHECK_CELLS) $(EQCHECK_LIB_DIR)/fakeram7_256x34.lib)" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/synth/stages']" \
	  "report_json: netlist.json" \
	  "log_file: netlist.log" \
	  "threads: $(EQCHECK_UNIT_THREADS)" \
	  "budget_wall_s: $(EQCHECK_UNIT_WALL_S)" \
	  > $(2)/netlist.yaml

	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/old.v', 'in/old.v.boxes']" \
	  "  - ['in/synth/synth.v', 'in/old.v.boxes']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: $(call eqcheck_list,$(EQCHECK_CELLS) $(EQCHECK_LIB_DIR)/fakeram7_256x34.lib)" \
	  "mode: reset" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: 4" \
	  "unset_registers: chosen_after_reset" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/synth/stages']" \
	  "report_json: pair.json" \
	  "log_file: pair.log" \
	  "threads: $(EQCHECK_UNIT_THREADS)" \
	  "budget_wall_s: $(EQCHECK_UNIT_WALL_S)" \
	  > $(2)/pair.yaml

	cd $(2) && cd "$$(pwd -P)" && \
	  for check in netlist pair; do \
	    start=$$(date +%s); \
	    $(EQCHECK_TOOL) --config $$check.yaml > $$check.out 2>&1; status=$$?; \
	    echo "$(1) $$check: exit $$status in $$(( $$(date +%s) - start )) s: $$(grep -h 'Verdict' $$check.out | tail -n 1 | sed 's/.*Verdict: //')"; \
	    [ $$status -eq 0 ] || exit $$status; \
	  done
endef

# equiv_rtl_pair UNIT,DIR: name used by the project's Makefile
equiv_rtl_pair = $(call eqcheck_rtl_pair,$(1),$(2))
