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
# as a difference at the block's pins.
eqcheck_unscan = perl -0pe 's/,\s*scan_out\)/)/; s/^ output (\[\d+:0\] )?scan_out;/ wire $$1scan_out;/m; \
	s/\.scan_in\(\{[^}]*\}\)/.scan_in(scan_in[7:0])/g'

# ------------------------------------------------------------------------------
# Open values of the RTL
# ------------------------------------------------------------------------------
# Where the RTL leaves a value open (a read past an end, an x arm), the
# synthesized netlist holds some value of its own. Under golden_x: free the
# netlist has to match every value of each such x at once, from any power-up
# state, which it cannot do where the x is seen. A level listed in
# EQCHECK_X_LIST is therefore checked under golden_x: dont_care, and the check
# stops unless the reference's findings name exactly the x lines listed there.
EQCHECK_X_LIST = tools/eqcheck_x.txt

eqcheck_x_levels := $(shell awk '!/^#/ && NF { print $$1 }' $(EQCHECK_X_LIST))
eqcheck_golden_x  = $(if $(filter $(1),$(eqcheck_x_levels)),dont_care,free)

# eqcheck_x_guard LEVEL: the open values found against those listed
define eqcheck_x_guard
	grep '^x ' build/eqcheck/$(1)/in/ref.findings | sed 's/^x //' | sort > build/eqcheck/$(1)/x_found.txt
	awk '!/^#/ && $$1 == "$(1)" { sub(/^[^ ]+ +/, ""); print }' $(EQCHECK_X_LIST) | sort > build/eqcheck/$(1)/x_listed.txt
	if [ "$(call eqcheck_golden_x,$(1))" = dont_care ] && \
	   ! cmp -s build/eqcheck/$(1)/x_listed.txt build/eqcheck/$(1)/x_found.txt; then \
	  echo "eqcheck $(1): open values differ from $(EQCHECK_X_LIST) (< listed, > found):"; \
	  diff build/eqcheck/$(1)/x_listed.txt build/eqcheck/$(1)/x_found.txt; \
	  exit 1; \
	fi
endef

# ------------------------------------------------------------------------------
# Check of one level
# ------------------------------------------------------------------------------
# eqcheck_level LEVEL,CLOCKS,BLACK_BOXES,NETLIST
# The run folder is resolved past the link of build/, since the checker
# refuses a path through a link, and its inputs lie one folder below it.
# Only exit 0 passes: 1 is a difference, 2 no answer within the budget.
#
# Job keys
#   mode: replace            each power-up of the netlist acts as one of the RTL
#   golden_x                 dont_care for levels of EQCHECK_X_LIST, else free
#   coarse_cells: true       the reference holds word-level cells
#   clock                    every clock of the level
#   control_rule: off        two clocks at the top; glitches and crossings unchecked
#   constants: {scan_en: 0}  the chains carry no function in mission mode
#   hints                    stages of the repeated synthesis guide the search
define eqcheck_level
	rm -rf build/eqcheck/$(1)
	mkdir -p build/eqcheck/$(1)/in

	$(SYNTH_TOOL) tools/eqcheck_ref.tcl $(1) build/eqcheck/$(1)/synth $(EQCHECK_THREADS) $(SYNTH_EFFORT) \
	  > build/eqcheck/$(1)/synth.log 2>&1
	cmp -s build/eqcheck/$(1)/synth/synth.v build/$(1)/synth.v || \
	  echo "eqcheck $(1): build/$(1)/synth.v differs from a synthesis of the current sources"

	$(SYNTH_TOOL) ref --top $(1) $(addprefix --blackbox ,$(3)) -I rtl -y rtl $(addprefix --lib ,$(EQCHECK_GATES) $(EQCHECK_SRAMS)) \
	  --remove-port scan_out --findings build/eqcheck/$(1)/in/ref.findings -o build/eqcheck/$(1)/in/ref.v \
	  $(EQCHECK_PACKAGES) rtl/$(1).sv > build/eqcheck/$(1)/ref.log 2>&1
	$(call eqcheck_x_guard,$(1))

	$(eqcheck_unscan) $(4) > build/eqcheck/$(1)/in/net.v

	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: $(call eqcheck_list,$(EQCHECK_CELLS) $(EQCHECK_SRAMS))" \
	  "mode: replace" \
	  "golden_x: $(call eqcheck_golden_x,$(1))" \
	  "coarse_cells: true" \
	  "clock: $(call eqcheck_list,$(2))" \
	  $(if $(word 2,$(2)),"control_rule: off") \
	  "constants: {scan_en: 0}" \
	  "hints: ['synth/stages']" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  "threads: $(EQCHECK_THREADS)" \
	  "budget_wall_s: $(EQCHECK_WALL_S)" \
	  > build/eqcheck/$(1)/job.yaml

	cd build/eqcheck/$(1) && cd "$$(pwd -P)" && \
	  { $(EQCHECK_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h "Verdict" eqcheck.out | tail -n 1; \
	    echo "eqcheck $(1): exit $$status"; exit $$status; }
endef

# ------------------------------------------------------------------------------
# Name used by the project's Makefile
# ------------------------------------------------------------------------------
# equiv_level LEVEL,CLOCKS,BLACK_BOXES,NETLIST
equiv_level = $(call eqcheck_level,$(1),$(2),$(3),$(4))
