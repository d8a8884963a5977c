# ==============================================================================
# abstract.tcl : engine LEF and Liberty view of one corner
# ==============================================================================
# Each corner is written in a session of its own, since with several corners
# loaded every view takes the slow clock-to-output.

set corner $::env(ABSTRACT_CORNER)
set stage  $::env(ABSTRACT_STAGE)
set out    $::env(ABSTRACT_DIR)

set corner_libs [dict create \
  slow $::env(WC_NLDM_LIB_FILES) \
  typ  $::env(TC_NLDM_LIB_FILES) \
  fast $::env(BC_NLDM_LIB_FILES)]

foreach lib [concat [dict get $corner_libs $corner] $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Parasitics: extracted once routed, else estimated from the placement. With a
# tree the port budgets count from its mean arrival, and clocks propagate.
set routed [regexp {^(5_[23]_|5_route|6_)} $stage]
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set ::clock_tree_built [regexp {^[456]_} $stage]

# ------------------------------------------------------------------------------
# Constraints without port drivers
# ------------------------------------------------------------------------------
# The model must not count the driving cell of the clock port into its arcs,
# so the committed constraints are read without their set_driving_cell lines.
set source [open $::env(LEVEL_SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set sdc [open $out/kribi_engine.abstract.sdc w]
puts $sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $sdc
read_sdc $out/kribi_engine.abstract.sdc
if {!$routed} {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name kribi_engine_$corner -cell_name kribi_engine $out/kribi_engine_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/kribi_engine.lef
}
