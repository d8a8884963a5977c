# ==============================================================================
# model_timing.tcl : top on the engine's timing model against flat
# ==============================================================================

source [file join [file dirname [info script]] load_flat.tcl]
source [file join [file dirname [info script]] tables.tcl]
source [file join [file dirname [info script]] engine_ports.tcl]

if {![llength $engines] || [llength $engine_models] != [llength $engines]} {
  puts "FAIL the engines must be read as their timing model, found [llength $engine_models] of [llength $engines]"
  exit 1
}

# ------------------------------------------------------------------------------
# Flat figures
# ------------------------------------------------------------------------------
# The flat run of the same mode and corner wrote each group's worst slack.
set flat_file [expr {[info exists ::env(MEASURE_FLAT)] ? $::env(MEASURE_FLAT) : ""}]
if {$flat_file eq "" || ![file readable $flat_file]} {
  puts "FAIL no flat figures to compare with (MEASURE_FLAT '$flat_file'), run the flat timing of $mode at $corner first"
  exit 1
}
set channel [open $flat_file]
set lines [split [string trim [read $channel]] "\n"]
close $channel
if {[lindex $lines 0] ne "engine\tgroup\tsetup\thold\tsram"} {
  puts "FAIL $flat_file: heading not understood"
  exit 1
}
set flat [dict create]
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    fail "$flat_file: line not understood: $line"
    continue
  }
  lassign $fields engine group setup hold sram
  dict set flat $engine,$group [list $setup $hold $sram]
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
# A difference is the model's slack less the flat slack, so a positive one is
# the model being optimistic.
set rows {}
set largest ""
foreach engine $engines {
  set found [port_pins $engine]
  foreach group [dict keys $port_groups] {
    if {![dict exists $found $group]} {
      continue
    }
    if {![dict exists $flat $engine,$group]} {
      fail "$engine $group: no flat figure in $flat_file"
      continue
    }
    lassign [dict get $flat $engine,$group] flat_setup flat_hold sram
    set row [list $engine $group]
    foreach delay {max min} flat_slack [list $flat_setup $flat_hold] check {setup hold} {
      set worst [group_slack [dict get $found $group] $delay]
      set model_slack [expr {[llength $worst] ? [format %.1f [lindex $worst 0]] : "untimed"}]
      if {($model_slack eq "untimed") != ($flat_slack eq "untimed")} {
        fail "$engine $group $check: $model_slack on the model against $flat_slack flat"
        lappend row $flat_slack $model_slack --
        continue
      }
      if {$model_slack eq "untimed"} {
        lappend row untimed untimed --
        continue
      }
      set difference [expr {$model_slack - $flat_slack}]
      lappend row $flat_slack $model_slack [format %+.1f $difference]
      if {$largest eq "" || abs($difference) > abs([lindex $largest 0])} {
        set largest [list $difference $engine $group $check]
      }
      judge ${top}_model_timing [expr {$flat_slack < 0 ? $model_slack < 0 : 1}] \
        [format "%s_model_timing: %s %s %s %.1f ps on the model, %.1f ps flat" $top $engine $group $check $model_slack $flat_slack]
    }
    lappend row [expr {$sram eq "yes" ? "estimate" : "--"}]
    lappend rows $row
  }
}
if {$largest eq ""} {
  fail "no engine pin group was timed on both"
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
set model_libs [lsearch -all -inline -glob $::env(MEASURE_LIBS) *$block*]
set file $out/model_$corner.rst
set rst [open $file w]
heading $rst "Engine timing model against flat timing, $mode at $corner" =
provenance $rst flow/measure/model_timing.tcl
puts $rst "The engines were read as the timing model [join $model_libs {, }], and the flat"
puts $rst "figures come from $flat_file."
puts $rst ""
puts $rst "The table below gives the worst setup and hold slack, in ps, of the paths"
puts $rst "through each engine pin group, timed flat and on the model, and the"
puts $rst "difference (model less flat, so a positive one is optimistic). A group whose"
puts $rst "flat path passes an SRAM rests on the SRAMs' typical-only view and is marked"
puts $rst "as an estimate."
puts $rst ""
write_table $rst {engine group "setup flat" "setup model" difference "hold flat" "hold model" difference note} $rows
if {$largest ne ""} {
  lassign $largest difference engine group check
  set text [format "The largest difference is %+.1f ps, on %s of the %s group of %s." $difference $check $group $engine]
  puts $rst $text
  puts $text
}
close $rst
puts "wrote $file"

if {[llength $failures]} {
  puts "model timing: [llength $failures] failures"
  exit 1
}
puts "model timing: passed"
