# ==============================================================================
# top_paths.tcl : worst setup paths of a top stage, pin by pin
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(REPORT_STAGE)
set out   $::env(REPORT_DIR)

switch -regexp -- $stage {
  {^3_} { set sdc 3_place.sdc }
  {^4_} { set sdc 4_cts.sdc }
  {^5_} { set sdc 5_1_grt.sdc }
  default { set sdc 6_final.sdc }
}
load_design $stage.odb $sdc

# Parasitics as report_stage.tcl takes them
if {[regexp {^(5_[23]_|5_route|6_)} $stage]} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC_FILE)
} elseif {[string match 5_1_* $stage]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The slow corner's worst endpoint of each group, many endpoints deep, so that
# every pair of units that meets near the worst slack shows
set slow {}
foreach scene [sta::scenes] {
  if {[string match -nocase *slow* [$scene name]]} {
    set slow [$scene name]
  }
}
if {$slow eq {}} {
  utl::error FLW 940 "no slow scene in [lmap scene [sta::scenes] { $scene name }]"
}
report_checks -path_delay max -scenes $slow -group_path_count $::env(TOP_PATH_COUNT) -endpoint_path_count 1 \
  -fields {input_pins} -digits 1 > $out/$stage.paths.rpt
