# ==============================================================================
# sim.mk : four-state simulator and its options
# ==============================================================================

SIM4_TOOL = poppy

# top bench sources
SIM4_SOURCES = -Irtl rtl/kribi_pkg.sv rtl/kribi_lanes_pkg.sv \
	$(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) tb/models/*.v tb/cells/*.v tb/kribi_tb_ahb.sv tb/kribi_tb.sv tb/kribi_tb_probe.sv

# sim4 TEST: the top bench in four states, with the files of SIM4_EXTRA;
# exits 1 on $error or an assertion; the build also holds to 4 threads
sim4 = $(SIM4_TOOL) sim --threads 4 --build-threads 4 $(SIM4_SOURCES) $(SIM4_EXTRA) --top kribi_tb --seed 1 +test=$(1) +period_ns=0.7407

# sim_lanes LANES TEST CASES: as sim4, with the design built at LANES lanes and
# the case TEST read from the folder CASES; the build also holds to 4 threads
sim_lanes = $(SIM4_TOOL) sim --threads 4 --build-threads 4 -D KRIBI_LANES=$(1) $(SIM4_SOURCES) --top kribi_tb \
	--seed 1 +test=$(2) +cases=$(3) +period_ns=0.7407

# sim_random TEST SEED: as sim4, with every register of kribi starting from
# random two-state values drawn from SEED
sim_random = $(SIM4_TOOL) sim --threads 4 $(SIM4_SOURCES) --top kribi_tb --seed 1 \
	--two-state=random:$(2) --two-state-module kribi +test=$(1) +period_ns=0.7407

# sim_scan DIR: scan shift bench on the netlist that DIR/sim.f lists, with the
# chains that DIR/scan_chains.svh gives. A run over the time limit fails.
SCAN_TIME_LIMIT = 300
sim_scan = timeout $(SCAN_TIME_LIMIT) $(SIM4_TOOL) sim -f $(1)/sim.f -I$(1) tb/scan/kribi_scan_tb.sv \
	--top kribi_scan_tb --seed 1 -nospecify --threads 2

# sim_unit BENCH: a unit bench of tb/unit with the whole RTL; exits 1 on $error
sim_unit = $(SIM4_TOOL) sim --threads 4 -Irtl -Itb rtl/kribi_pkg.sv rtl/kribi_lanes_pkg.sv \
	$(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) tb/models/*.v tb/cells/*.v tb/kribi_tb_ahb.sv tb/unit/$(1).sv \
	--top $(1) --seed 1

# sim_unit_lanes LANES BENCH: as sim_unit, with the design built at LANES lanes;
# the build also holds to 4 threads
sim_unit_lanes = $(SIM4_TOOL) sim --threads 4 --build-threads 4 -D KRIBI_LANES=$(1) -Irtl -Itb rtl/kribi_pkg.sv \
	rtl/kribi_lanes_pkg.sv $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) tb/models/*.v tb/cells/*.v tb/kribi_tb_ahb.sv \
	tb/unit/$(2).sv --top $(2) --seed 1

# sim_compare DIR,TOP: DIR/gated.sv against DIR/reference.sv, both with the check
# top TOP, from eight cycles of rst_n under random inputs. Exits 1 at the
# first output that differs.
GATE_CHECK_CYCLES = 60000
sim_compare = $(SIM4_TOOL) compare $(1)/gated.sv $(1)/reference.sv --top $(2) --clock clk --reset rst_n:0:8 \
	--cycles $(GATE_CHECK_CYCLES) --seed 1 --threads 2

# sim_cosim BENCH RTL FILES SEED CYCLES: a bench of tb/cosim with the RTL of the
# folder RTL and the files FILES, run for CYCLES cycles from SEED; exits 1 on
# $error
sim_cosim = $(SIM4_TOOL) sim --threads 2 --build-threads 4 -I$(2) $(2)/kribi_pkg.sv $(2)/kribi_lanes_pkg.sv \
	$(filter-out %_pkg.sv,$(wildcard $(2)/*.sv)) tb/models/*.v tb/cells/*.v $(3) tb/cosim/$(1).sv \
	--top $(1) --seed $(4) +seed=$(4) +cycles=$(5)
