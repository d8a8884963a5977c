# ==============================================================================
# kribi.func.sdc : top constraints, functional mode
# ==============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set core_period 740.7
set ahb_period  2500.0

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name hclk -period $ahb_period  [get_ports hclk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# ------------------------------------------------------------------------------
# Crossings between clk and hclk
# ------------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing goes through a synchronizer or a
# handshake, so only its wire and gate delay is bounded, to one core period.
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 740 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# The capture register of a crossing is a synchronizer, so hold has no meaning.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Core reset
# ------------------------------------------------------------------------------
# rst_n is asynchronous and enters a two-stage synchronizer in each domain.
# Its input delay only makes its paths timed. The bound below replaces the
# budget, like a crossing, and its hold check is dropped.
set_input_delay 0 -clock [get_clocks clk] [get_ports rst_n]
set_max_delay 740 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# Core clock ports
# ------------------------------------------------------------------------------
set core_outside [at_mean_arrival clk]

# Input stream from the FFT
set inputs [get_ports {in_valid in_start in_data[*]}]
set_input_delay  {*}$core_outside -max 300 $inputs
set_input_delay  {*}$core_outside -min 0   $inputs

# Output stream to the demapper
set outputs [get_ports {out_valid out_start out_data[*]}]
set_output_delay {*}$core_outside -max 330 $outputs
set_output_delay {*}$core_outside -min 0   $outputs

# Scan chains 0 to 7, held to the stream budgets in this mode
set inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
if {!$scan_en_free} {
  lappend inputs {*}[get_ports scan_en]
}
set_input_delay  {*}$core_outside -max 300 $inputs
set_input_delay  {*}$core_outside -min 0   $inputs
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 330 $outputs
set_output_delay {*}$core_outside -min 0   $outputs

# ------------------------------------------------------------------------------
# AHB clock ports
# ------------------------------------------------------------------------------
set ahb_outside [at_mean_arrival hclk]

# AHB-Lite, hresetn included, since it is released on an hclk edge
set inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay  {*}$ahb_outside -max 1250 $inputs
set_input_delay  {*}$ahb_outside -min 0    $inputs
set outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$ahb_outside -max 1250 $outputs
set_output_delay {*}$ahb_outside -min 0    $outputs

# Scan chain 8
set_input_delay  {*}$ahb_outside -max 1250 [get_ports {scan_in[8]}]
set_input_delay  {*}$ahb_outside -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$ahb_outside -max 1250 [get_ports {scan_out[8]}]
set_output_delay {*}$ahb_outside -min 0    [get_ports {scan_out[8]}]

# ------------------------------------------------------------------------------
# Scan enable in the layout flow
# ------------------------------------------------------------------------------
# Once the tree is built, the free scan_en takes the shift mode's hold budget
# against both clocks, so that repair pads its short branches to the flip-flops
# near the port. Run C7 missed that hold by 3.4 ps at FF (rst_west_n). No
# maximum is set, since scan_en settles within the shift period.
if {$scan_en_free && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  set_input_delay {*}$ahb_outside  -min 0 -add_delay [get_ports scan_en]
}
