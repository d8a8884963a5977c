# ==============================================================================
# report_stage.tcl : timing, area and DEF of one flow stage
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(REPORT_STAGE)
set out   $::env(REPORT_DIR)
set sdc   [expr {[regexp {^(2_|3_[123]_)} $stage] ? "2_floorplan.sdc" : "3_place.sdc"}]

load_design $stage.odb $sdc
file copy -force $::env(RESULTS_DIR)/$stage.odb $out/$stage.odb
write_def $out/$stage.def

set placed [expr {![string match 2_* $stage]}]
if {$placed} {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Timing, worst over the corners
# ------------------------------------------------------------------------------
set timing $out/$stage.timing.rpt
report_worst_slack -max -digits 1 >  $timing
report_tns -max -digits 1         >> $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -min -digits 1         >> $timing

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/$stage.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$stage.hold.rpt
report_design_area > $out/$stage.area.rpt
