# ==============================================================================
# report_stage.tcl : timing, area and DEF of one flow stage
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(REPORT_STAGE)
set out   $::env(REPORT_DIR)

# Constraints that the flow wrote for the stage
switch -regexp -- $stage {
  {^(2_|3_[123]_)} { set sdc 2_floorplan.sdc }
  {^3_}            { set sdc 3_place.sdc }
  {^4_}            { set sdc 4_cts.sdc }
  {^5_}            { set sdc 5_1_grt.sdc }
  default          { set sdc 6_final.sdc }
}

load_design $stage.odb $sdc
file copy -force $::env(RESULTS_DIR)/$stage.odb $out/$stage.odb
file copy -force $::env(RESULTS_DIR)/$sdc $out/$stage.sdc
write_def $out/$stage.def

# Parasitics: estimated until detailed routing, extracted after it
set built  [regexp {^[456]_} $stage]
set routed [regexp {^(5_[23]_|5_route|6_)} $stage]
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  # Port budgets from the routed tree's mean arrival, as sign-off reads them
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC_FILE)
} elseif {[string match 5_1_* $stage]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} elseif {![string match 2_* $stage]} {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Timing, worst over the corners, then each corner
# ------------------------------------------------------------------------------
set timing $out/$stage.timing.rpt
report_worst_slack -max -digits 1 >  $timing
report_tns -max -digits 1         >> $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -min -digits 1         >> $timing
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  report_checks -path_delay max -scenes $scene -format slack_only -digits 1 >> $timing
  report_checks -path_delay min -scenes $scene -format slack_only -digits 1 >> $timing
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/$stage.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$stage.hold.rpt
report_design_area > $out/$stage.area.rpt

if {$built} {
  source [file join [file dirname [info script]] report_clock.tcl]
}
