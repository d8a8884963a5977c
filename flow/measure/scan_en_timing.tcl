# ==============================================================================
# scan_en_timing.tcl : scan_en timed to every scan enable, flat
# ==============================================================================

# The shift constraints hold scan_en at 1 unless SCAN_EN_TIMED is set. With it
# set, scan_en keeps its input delay and its paths start at the port.
set ::env(SCAN_EN_TIMED) 1

source [file join [file dirname [info script]] load_flat.tcl]
source [file join [file dirname [info script]] tables.tcl]

if {$mode ne "shift"} {
  puts "FAIL scan_en is timed in the shift mode, not in $mode"
  exit 1
}

# ------------------------------------------------------------------------------
# Scan enable pins
# ------------------------------------------------------------------------------
# Scan flip-flops are the kit's SDF cells and clock gates its ICG cells. The
# scan enable of the first and the test enable of the second are both SE.
set parts [concat top $engines]
set kinds {flops gates}
set patterns {flops SDF* gates ICG*}

# part_of NAME: the engine instance that holds NAME, or top
proc part_of {name} {
  foreach engine $::engines {
    if {[string first $engine/ $name] == 0} {
      return $engine
    }
  }
  return top
}

set all_pins {}
foreach kind $kinds {
  set cells [get_cells -quiet -hierarchical -filter "ref_name =~ [dict get $patterns $kind]" *]
  foreach cell $cells {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
    set name [get_full_name $cell]
    if {$pin eq ""} {
      fail "$name ([get_property $cell ref_name]) has no SE pin"
      continue
    }
    set pin_name [get_full_name $pin]
    set kind_of($pin_name) $kind
    set part_of($pin_name) [part_of $name]
    lappend all_pins $pin
  }
}
foreach part [concat $parts all] {
  foreach kind $kinds {
    set expected($part,$kind) 0
  }
}
foreach {pin_name kind} [array get kind_of] {
  incr expected($part_of($pin_name),$kind)
  incr expected(all,$kind)
}
puts "scan enable pins: $expected(all,flops) scan flip-flops and $expected(all,gates) clock gates"
if {!$expected(all,flops)} {
  puts "FAIL $top holds no scan flip-flop"
  exit 1
}

# ------------------------------------------------------------------------------
# Paths from scan_en
# ------------------------------------------------------------------------------
# Every path starts at the port, so each pin has one path of each edge. The
# settling time of a pin is its arrival less the arrival at the port.
set port [get_ports scan_en]
set count [expr {2 * [llength $all_pins]}]

foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -from $port -to $all_pins -path_delay $delay \
    -group_path_count $count -endpoint_path_count 2]
  foreach end $ends {
    set pin_name [get_full_name [get_property $end endpoint]]
    if {![info exists kind_of($pin_name)]} {
      continue
    }
    set slack [get_property $end slack]
    set start [sta::time_sta_ui [[[$end path] start_path] arrival]]
    set settle [expr {[get_property $end arrival] - $start}]
    if {![info exists slack_of($check,$pin_name)] || $slack < $slack_of($check,$pin_name)} {
      set slack_of($check,$pin_name) $slack
    }
    if {![info exists settle_of($check,$pin_name)]
        || ($delay eq "max" && $settle > $settle_of($check,$pin_name))
        || ($delay eq "min" && $settle < $settle_of($check,$pin_name))} {
      set settle_of($check,$pin_name) $settle
    }
  }
  report_checks -from $port -to $all_pins -path_delay $delay -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $out/scan_en_${corner}_$check.rpt
}

# ------------------------------------------------------------------------------
# Figures by part
# ------------------------------------------------------------------------------
# extreme VALUES LEAST: the least or greatest of VALUES with the pin that has it
proc extreme {values least} {
  set ranked [lsort -real -index 0 -stride 2 -increasing $values]
  if {![llength $ranked]} {
    return {}
  }
  return [expr {$least ? [lrange $ranked 0 1] : [lrange $ranked end-1 end]}]
}

foreach part [concat $parts all] {
  foreach check {setup hold} {
    foreach kind $kinds {
      set reached($part,$check,$kind) 0
    }
    set slacks($part,$check) {}
    set settles($part,$check) {}
  }
}
set missing {}
foreach {pin_name kind} [array get kind_of] {
  foreach check {setup hold} {
    if {![info exists slack_of($check,$pin_name)]} {
      lappend missing $pin_name
      continue
    }
    foreach part [list $part_of($pin_name) all] {
      incr reached($part,$check,$kind)
      lappend slacks($part,$check) $slack_of($check,$pin_name) $pin_name
      lappend settles($part,$check) $settle_of($check,$pin_name) $pin_name
    }
  }
}

# figure VALUE: one table entry in ps
proc figure {value} {
  return [expr {$value eq "" ? "--" : [format %.1f $value]}]
}

set rows {}
foreach part [concat $parts all] {
  set row [list $part]
  foreach kind $kinds {
    set timed [expr {min($reached($part,setup,$kind), $reached($part,hold,$kind))}]
    lappend row [format "%d of %d" $timed $expected($part,$kind)]
  }
  lappend row [figure [lindex [extreme $slacks($part,setup) 1] 0]]
  lappend row [figure [lindex [extreme $slacks($part,hold) 1] 0]]
  lappend row [figure [lindex [extreme $settles($part,setup) 0] 0]]
  lappend row [figure [lindex [extreme $settles($part,hold) 1] 0]]
  lappend rows $row
}

set file $out/scan_en_$corner.rst
set rst [open $file w]
heading $rst "Scan enable timing, $mode at $corner" =
provenance $rst flow/measure/scan_en_timing.tcl
puts $rst ""
puts $rst "The constraints were read with SCAN_EN_TIMED set, so scan_en keeps its"
puts $rst "input delay of the shift mode and is not held by case analysis."
puts $rst ""
puts $rst "The table below gives, for each part, the scan flip-flops and clock gates"
puts $rst "whose SE pin has a setup and a hold path from the port scan_en, the worst"
puts $rst "slack of those paths, and the latest and earliest arrival at those pins"
puts $rst "after scan_en changes at the port. Times are in ps, with 5% OCV."
puts $rst ""
write_table $rst {part "scan flip-flops" "clock gates" "setup slack" "hold slack" latest earliest} $rows
close $rst
puts "wrote $file"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set counts [format "%s scan flip-flops and %s clock gates" {*}[lrange [lindex $rows end] 1 2]]
if {[llength $missing]} {
  set names [lsort -unique $missing]
  fail "scan_en $corner: $counts have setup and hold paths from scan_en, [llength $names] pins missing, first [join [lrange $names 0 4] {, }]"
} else {
  puts "PASS scan_en $corner: $counts have setup and hold paths from scan_en"
}

foreach {check least edge} {setup 0 latest hold 1 earliest} {
  set worst  [extreme $slacks(all,$check) 1]
  set settle [extreme $settles(all,$check) $least]
  if {![llength $worst]} {
    fail "scan_en $corner $check: no path from scan_en"
    continue
  }
  judge ${top}_scan_en_${corner}_$check [expr {[lindex $worst 0] >= 0}] \
    [format "scan_en %s %s slack %.1f ps at %s, %s arrival %.1f ps after the port at %s" \
      $corner $check {*}$worst $edge {*}$settle]
}

if {[llength $failures]} {
  puts "scan enable timing: [llength $failures] failures"
  exit 1
}
puts "scan enable timing: passed"
