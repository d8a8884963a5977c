# ==============================================================================
# views.tcl : hand-off LEF or timing model of one level
# ==============================================================================
# A timing model is written in a session of its own for each corner, since
# with several corners loaded every view takes the slow clock-to-output.

foreach name {VIEW_LEVEL VIEW_DB VIEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set level $::env(VIEW_LEVEL)
set out   $::env(VIEW_OUT)
set model [expr {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) ne ""}]

set inputs [list $::env(VIEW_DB)]
if {$model} {
  foreach name {VIEW_LIBS VIEW_RCX VIEW_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "FAIL $name is not set for a timing model"
      exit 1
    }
  }
  lappend inputs {*}$::env(VIEW_LIBS) $::env(VIEW_RCX) $::env(VIEW_SDC)
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL missing input $file"
    exit 1
  }
}
file mkdir $out

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
if {$model} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(VIEW_DB)
if {[[ord::get_db_block] getName] ne $level} {
  puts "FAIL $::env(VIEW_DB) holds [[ord::get_db_block] getName], not $level"
  exit 1
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The model must not count the driving cell of the clock port into its arcs,
# so the constraints are read without their set_driving_cell lines. The
# layout flow's own setting leaves scan_en free, so the model keeps the shift
# arcs as the flow's views do.
if {$model} {
  set corner $::env(VIEW_CORNER)
  extract_parasitics -ext_model_file $::env(VIEW_RCX) -for_timing
  set ::clock_tree_built 1
  set ::env(SCAN_EN_FREE) 1

  set source [open $::env(VIEW_SDC)]
  set lines [split [read $source] "\n"]
  close $source
  set sdc $out/${level}_$corner.model.sdc
  set sink [open $sdc w]
  puts $sink [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
  close $sink
  read_sdc $sdc
  file delete $sdc

  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
  if {![file size $out/${level}_$corner.lib]} {
    puts "FAIL empty timing model $out/${level}_$corner.lib"
    exit 1
  }
  puts "wrote $out/${level}_$corner.lib"
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  if {![file size $::env(VIEW_LEF)]} {
    puts "FAIL empty abstract $::env(VIEW_LEF)"
    exit 1
  }
  puts "wrote $::env(VIEW_LEF)"
}
