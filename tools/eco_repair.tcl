# ==============================================================================
# eco_repair.tcl : laypnr's repair of the engine ECO's new paths
# ==============================================================================
# Sourced by flow/kribi_engine/eco.tcl with every cell and net of the start
# dont_touch. Cell moves, gate cloning, register copies and the last-gasp
# steps (which may change the clock tree) are left out, so only the new cells
# are sized and the new nets buffered.
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_last_gasp \
  -skip_cell_moves -copy_registers off
