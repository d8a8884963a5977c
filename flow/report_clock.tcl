# ==============================================================================
# report_clock.tcl : clock arrival at registers and SRAMs
# ==============================================================================
# Sourced by report_stage.tcl once a stage has a clock tree, with the design,
# its constraints and parasitics loaded. Writes the earliest, latest and mean
# arrival of the clock at register and SRAM clock pins for each corner, the
# spread between them, and the area of the cells that hold repair added.

set clock clk
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------
set registers {}
set srams {}
foreach pin [all_registers -clock_pins] {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock]} {
    lappend srams $pin
  } else {
    lappend registers $pin
  }
}

# Rising-edge arrival at a pin, midway between early and late.
proc arrival {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [list $early $late]
}

# ------------------------------------------------------------------------------
# Arrivals per corner
# ------------------------------------------------------------------------------
set report [open $out/$stage.clock.rpt w]
puts $report "clock $clock at stage $stage, times in ps (early:late averaged)"
puts $report [format "%-6s %-9s %6s %8s %8s %8s %8s" corner sinks count min max mean spread]

set scenes [lmap scene [sta::scenes] { $scene name }]
foreach scene $scenes {
  set all {}
  foreach {kind pins} [list registers $registers srams $srams] {
    set times {}
    foreach pin $pins {
      set pair [arrival $pin $scene $clock]
      if {$pair ne ""} {
        lappend times [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
      }
    }
    lappend all {*}$times
    if {[llength $times] == 0} {
      puts $report [format "%-6s %-9s %6d" $scene $kind 0]
      continue
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f" \
      $scene $kind [llength $times] $low $high $mean [expr {$high - $low}]]
  }
  set low  [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts $report [format "%-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f" \
    $scene all [llength $all] $low $high $mean [expr {$high - $low}]]
}

# ------------------------------------------------------------------------------
# Skew between related registers
# ------------------------------------------------------------------------------
close $report
report_clock_skew -setup -digits 1 >> $out/$stage.clock.rpt
report_clock_skew -hold -digits 1  >> $out/$stage.clock.rpt
report_clock_latency -digits 1     >> $out/$stage.clock.rpt

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------
# Hold repair names its buffers hold*.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set report [open $out/$stage.clock.rpt a]
puts $report [format "hold cells %d, %.1f um2 of %.1f um2 standard cell area (%.2f%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
close $report
