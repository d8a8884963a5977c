# ==============================================================================
# engine_drive.tcl : engine clock arrivals against the drive at its clock pin
# ==============================================================================
# The engine alone, from its signed-off netlist and parasitics. The tree's
# delay after the pin depends on the edge there, so the arrivals are taken
# with an ideal edge, with the top trunk's cell and with the driving cell of
# the engine's constraints, in that order, each drive replacing the last.

source [file join [file dirname [info script]] load_flat.tcl]
source [file join [file dirname [info script]] tables.tcl]

set clock clk
set gate_cells ICG*
set drives {
  ideal                 "ideal edge, as the timing model is written"
  BUFx16f_ASAP7_75t_SL  "BUFx16f, the trunk's cell"
  BUFx4_ASAP7_75t_L     "BUFx4 of the engine's constraints"
}

if {[llength $engines]} {
  fail "engine_drive runs on the engine alone, not on $top"
  exit 1
}

# Clock pins of every register and SRAM, clock gates left out
set sinks {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate] || [string match $gate_cells [get_property $cell ref_name]]} {
    continue
  }
  lappend sinks $pin
}
if {![llength $sinks]} {
  fail "no clock pin on $clock found"
  exit 1
}

# Rising-edge arrival, early and late averaged as in the latency table
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($::clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail "no arrival of $::clock at [get_full_name $pin]"
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# The constraints are read without their driving cells (the make target
# strips them), so the ideal edge comes first.
set source [open $::env(MEASURE_SDC)]
if {[regexp -line {^\s*set_driving_cell} [read $source]]} {
  fail "$::env(MEASURE_SDC) sets a driving cell; the ideal edge needs constraints without"
  exit 1
}
close $source
set port [get_ports $clock]
set rows {}
foreach {drive title} $drives {
  if {$drive ne "ideal"} {
    set_driving_cell -lib_cell $drive -pin Y $port
  }
  set times [lmap pin $sinks { arrival $pin }]
  if {"" in $times} {
    continue
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend rows [list $title [llength $times] [format %.1f $low] [format %.1f $mean] [format %.1f $high]]
  puts [format "%s: %.1f to %.1f ps after the pin, mean %.1f" $title $low $high $mean]
}

set file $out/engine_drive_$corner.rst
set rst [open $file w]
heading $rst "Engine clock arrivals against the drive at its pin, $corner" =
provenance $rst flow/measure/engine_drive.tcl
puts $rst "The table below gives the least, mean and greatest arrival of $clock, in ps,"
puts $rst "early and late averaged, at the engine's register and SRAM clock pins, counted"
puts $rst "from its clock port, for three drives at that port."
puts $rst ""
write_table $rst {drive "clock pins" least mean greatest} $rows
close $rst
puts "wrote $file"

if {[llength $failures]} {
  puts "engine drive: [llength $failures] failures"
  exit 1
}
puts "engine drive: passed"
