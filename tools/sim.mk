# ==============================================================================
# sim.mk : four-state simulator and its options
# ==============================================================================

SIM4_TOOL = poppy

# sim4 TEST: the top bench in four states; exits 1 on $error or an assertion
sim4 = $(SIM4_TOOL) sim -Irtl rtl/kribi_pkg.sv rtl/kribi_lanes_pkg.sv \
	$(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) tb/models/*.v tb/kribi_tb_ahb.sv tb/kribi_tb.sv \
	--top kribi_tb --seed 1 +test=$(1) +period_ns=0.7407
