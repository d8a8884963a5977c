# ==============================================================================
# corner_timing.tcl : routed slack of one corner, as sign-off reads it
# ==============================================================================
# Run by the static timer, one corner a session, on the flow's final netlist
# and parasitics. The layout tool counts a port's -reference_pin latency from
# the late arrival less reconvergence, where the static timer and sign-off
# take the early one, so the layout tool read the engine's output hold 20 ps
# worse than sign-off (runs R6 and S2).

foreach name {TIMING_LEVEL TIMING_CORNER TIMING_LIBS TIMING_NETLIST TIMING_SPEF TIMING_SDC TIMING_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set level  $::env(TIMING_LEVEL)
set corner $::env(TIMING_CORNER)
set out    $::env(TIMING_OUT)

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $level
read_spef $::env(TIMING_SPEF)

# Port budgets from the routed tree
set ::clock_tree_built 1
source $::env(TIMING_SDC)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set stem $out/6_final.$corner
report_worst_slack -max -digits 1 >  $stem.timing.rpt
report_tns -max -digits 1         >> $stem.timing.rpt
report_worst_slack -min -digits 1 >> $stem.timing.rpt
report_tns -min -digits 1         >> $stem.timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stem.hold.rpt
