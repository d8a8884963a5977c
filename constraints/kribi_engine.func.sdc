# ==============================================================================
# kribi_engine.func.sdc : engine constraints, functional mode
# ==============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------
set period 740.7

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
if {!$scan_en_free} {
  # Scan shift is off in this mode. The layout flow sets SCAN_EN_FREE instead,
  # so that the shift paths also get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every port is registered at its pin. The top takes 75% of the period on each
# hop and keeps at least 30 ps of minimum delay, so hold is repaired there.
set outside     [at_mean_arrival clk]
set top_share   [expr {0.75 * $period}]
set top_minimum 30

# Reset and input stream
set inputs [get_ports {rst_n in_valid in_start in_quiet in_data[*]}]
set_input_delay  {*}$outside -max $top_share    $inputs
set_input_delay  {*}$outside -min $top_minimum  $inputs

# Output stream and merge pop
set_input_delay  {*}$outside -max $top_share    [get_ports out_pop]
set_input_delay  {*}$outside -min $top_minimum  [get_ports out_pop]
set outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -max $top_share    $outputs
set_output_delay {*}$outside -min -$top_minimum $outputs

# Configuration and status
set inputs [get_ports {cfg_*}]
set_input_delay  {*}$outside -max $top_share    $inputs
set_input_delay  {*}$outside -min $top_minimum  $inputs
set outputs [get_ports {sts_*}]
set_output_delay {*}$outside -max $top_share    $outputs
set_output_delay {*}$outside -min -$top_minimum $outputs

# Scan
set inputs [get_ports {scan_in[*]}]
if {!$scan_en_free} {
  lappend inputs {*}[get_ports scan_en]
}
set_input_delay  {*}$outside -max $top_share    $inputs
set_input_delay  {*}$outside -min $top_minimum  $inputs
set outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $top_share    $outputs
set_output_delay {*}$outside -min -$top_minimum $outputs
