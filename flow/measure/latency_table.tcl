# ==============================================================================
# latency_table.tcl : clock arrival at engine pins, registers and SRAMs
# ==============================================================================

source [file join [file dirname [info script]] load_flat.tcl]
source [file join [file dirname [info script]] tables.tcl]

set clock clk

# Budgets of the specification, in ps. The windows hold at SS, the limits of
# the requirements at every corner.
set budget_corner      SS
set pin_max            300.0
set pin_spread_max     20.0
set inside_min         180.0
set inside_max         240.0
set top_min            150.0
set top_max            270.0
set insertion_budget   600.0
set insertion_max      650.0
set engine_skew_max    60.0
set hierarchy_skew_max 120.0

# ------------------------------------------------------------------------------
# Groups inside an engine
# ------------------------------------------------------------------------------
# Instance names of the engine's synthesized hierarchy, counted from the
# engine instance. The first group whose pattern matches takes the register,
# so the units inside the lane unit and the refresh inside the
# Sherman-Morrison unit come before their parents.
set sram_groups {
  input       {^u_inbuf/}
  coefficient {^u_sm/u_p_ram/ ^u_lanes/u_coef/u_[wg]_ram/}
  output      {^u_outbuf/}
}
set register_groups {
  lms         {^u_lanes/u_lms/}
  coefficient {^u_lanes/u_coef/}
  lanes       {^u_lanes/}
  refresh     {^u_sm/u_chol/}
  sm          {^u_sm/}
  buffers     {^u_inbuf/ ^u_outbuf/}
  control     {^u_ctrl/}
  pins        {^[^/]+$}
}
set titles {
  sram,input        "input SRAMs"
  sram,coefficient  "coefficient SRAMs"
  sram,output       "output SRAMs"
  reg,lanes         "lanes"
  reg,coefficient   "coefficient cache"
  reg,lms           "LMS"
  reg,sm            "Sherman-Morrison"
  reg,refresh       "refresh (Cholesky)"
  reg,buffers       "buffers"
  reg,control       "control"
  reg,pins          "pin registers"
  gated             "gated branches"
}

# Registers behind a clock gate are counted in their unit and once more as
# gated branches.
set gate_cells ICG*

proc match_group {groups local} {
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[regexp $pattern $local]} {
        return $group
      }
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# Rising-edge arrival of the clock at a pin, early and late averaged, so that
# the 5% derates cancel.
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

# In the engine alone the engine stands as its own instance, and its clk port
# for its pin.
if {[llength $engines]} {
  set owners [concat $engines top]
} else {
  set owners [list $top]
}
set inner_owners [lsearch -all -inline -not -exact $owners top]
set keys [dict keys $titles]
foreach owner $owners {
  foreach key $keys {
    set times($owner,$key) {}
  }
  set times($owner,top) {}
}

# Clock pins of every register and SRAM on the clock, by owner and group
set sinks [dict create]
array set unmatched {SRAM {} register {}}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate] || [string match $gate_cells [get_property $cell ref_name]]} {
    continue
  }
  set name  [get_full_name $cell]
  set owner [expr {[llength $engines] ? "top" : $top}]
  set local $name
  foreach engine $engines {
    if {[string first $engine/ $name] == 0} {
      set owner $engine
      set local [string range $name [string length $engine/] end]
      break
    }
  }
  set is_sram [string match fakeram* [get_property $cell ref_name]]
  if {$owner eq "top"} {
    if {$is_sram} {
      fail "SRAM $name stands at the top, outside every engine"
      continue
    }
    set key top
  } elseif {$is_sram} {
    set group [match_group $sram_groups $local]
    if {$group eq ""} {
      lappend unmatched(SRAM) $name
      continue
    }
    set key sram,$group
  } else {
    set group [match_group $register_groups $local]
    if {$group eq ""} {
      lappend unmatched(register) $name
      continue
    }
    set key reg,$group
  }
  dict set sinks [get_full_name $pin] [list $owner $key $pin]
}
foreach kind {SRAM register} {
  if {[llength $unmatched($kind)]} {
    fail "[llength $unmatched($kind)] ${kind}s belong to no $kind group, first [lrange $unmatched($kind) 0 4]"
  }
}

# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------
# Each gate's output is followed through buffers, inverters and further gates
# to the clock pins that it reaches.
set gated [dict create]
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ $gate_cells"]
foreach gate $gates {
  set drivers [get_pins -of_objects $gate -filter "direction == output"]
  set seen [dict create]
  while {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    set loads [$net connected_pin_iterator]
    while {[$loads has_next]} {
      set load [$loads next]
      set load_name [get_full_name $load]
      if {[dict exists $seen $load_name] || [get_property $load is_hierarchical]
          || [get_property $load direction] ne "input"} {
        continue
      }
      dict set seen $load_name 1
      if {[dict exists $sinks $load_name]} {
        dict set gated $load_name [get_full_name $gate]
        continue
      }
      set cell [get_cells -of_objects $load]
      set master [get_lib_cells -of_objects $cell]
      if {[get_property $master is_buffer] || [get_property $master is_inverter]
          || [string match $gate_cells [get_property $cell ref_name]]} {
        lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
    $loads finish
  }
}
puts "clock gates: [llength $gates], gated clock pins: [dict size $gated]"

dict for {name entry} $sinks {
  lassign $entry owner key pin
  set time [arrival $pin]
  if {$time eq ""} {
    continue
  }
  lappend times($owner,$key) $time
  if {[dict exists $gated $name]} {
    lappend times($owner,gated) $time
  }
}

# Engine clock pins
foreach owner $inner_owners {
  set pin [expr {[llength $engines] ? [get_pins $owner/$clock] : [get_ports $clock]}]
  set pin_time($owner) [arrival $pin]
  if {$pin_time($owner) eq ""} {
    set pin_time($owner) 0.0
  }
}

proc stats {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high]
}

# all_times OWNER: every arrival under one owner, gated pins once
proc all_times {owner} {
  set all {}
  foreach key [array names ::times $owner,*] {
    if {$key ne "$owner,gated"} {
      lappend all {*}$::times($key)
    }
  }
  return $all
}

# ------------------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------------------
set at_budget_corner [expr {$corner eq $budget_corner}]
set key_prefix ${top}_latency
set checks {}

# budget KEY WINDOW LIMIT VALUE OK: one judged row. Window budgets are judged
# at the budget corner alone, limits at every corner.
proc budget {key window limit value ok} {
  if {$window && !$::at_budget_corner} {
    lappend ::checks [list $key $limit $value "not judged at $::corner"]
    return
  }
  lappend ::checks [list $key $limit $value [expr {$ok ? "met" : "missed"}]]
  judge $key $ok "$key: $value against $limit"
}

set rows_inside {}
foreach owner $inner_owners {
  set all [all_times $owner]
  if {![llength $all]} {
    fail "$owner: no clock pin on $clock found"
    continue
  }
  foreach group [dict keys $sram_groups] {
    if {![llength $times($owner,sram,$group)]} {
      fail "$owner: no $group SRAM found"
    }
  }
  foreach group [dict keys $register_groups] {
    if {![llength $times($owner,reg,$group)]} {
      fail "$owner: no register of the $group group found"
    }
  }

  # Each group against the window after the pin
  foreach key $keys {
    set values $times($owner,$key)
    set title [dict get $titles $key]
    if {[string match sram,* $key]} {
      append title " (estimate)"
    }
    if {![llength $values]} {
      lappend rows_inside [list $owner $title 0 -- -- -- -- "" none]
      continue
    }
    lassign [stats $values] low mean high
    set low  [expr {$low - $pin_time($owner)}]
    set mean [expr {$mean - $pin_time($owner)}]
    set high [expr {$high - $pin_time($owner)}]
    set ok [expr {$low >= $inside_min && $high <= $inside_max}]
    set result [expr {!$at_budget_corner ? "not judged" : $ok ? "met" : "missed"}]
    lappend rows_inside [list $owner $title [llength $values] [format %.1f $low] [format %.1f $mean] \
      [format %.1f $high] [format %.1f [expr {$high - $low}]] [format "%.0f to %.0f" $inside_min $inside_max] $result]
    if {$at_budget_corner} {
      judge ${key_prefix}_inside $ok [format "${key_prefix}_inside: %s %s %.1f to %.1f ps after the pin against %.0f to %.0f ps" \
        $owner [dict get $titles $key] $low $high $inside_min $inside_max]
    }
  }

  lassign [stats $all] low mean high
  set insertion($owner) $high
  budget ${key_prefix}_engine_skew 0 [format "%.0f ps" $engine_skew_max] \
    [format "%s %.1f ps" $owner [expr {$high - $low}]] [expr {$high - $low <= $engine_skew_max}]
}

set pin_times [lmap owner $inner_owners { set pin_time($owner) }]
if {[llength $engines]} {
  set pin_high [tcl::mathfunc::max {*}$pin_times]
  set pin_low  [tcl::mathfunc::min {*}$pin_times]
  budget ${key_prefix}_pins 1 [format "%.0f ps" $pin_max] [format "latest %.1f ps" $pin_high] \
    [expr {$pin_high <= $pin_max}]
  budget ${key_prefix}_pin_spread 1 [format "%.0f ps" $pin_spread_max] [format "%.1f ps" [expr {$pin_high - $pin_low}]] \
    [expr {$pin_high - $pin_low <= $pin_spread_max}]

  # Top registers count from the mean engine pin arrival.
  set pin_mean [expr {[tcl::mathop::+ {*}$pin_times] / [llength $pin_times]}]
  if {![llength $times(top,top)]} {
    fail "top: no register on $clock found"
  } else {
    lassign [stats $times(top,top)] low mean high
    set low  [expr {$low - $pin_mean}]
    set high [expr {$high - $pin_mean}]
    budget ${key_prefix}_top 1 [format "pins plus %.0f to %.0f ps" $top_min $top_max] \
      [format "pins plus %.1f to %.1f ps" $low $high] [expr {$low >= $top_min && $high <= $top_max}]
  }
}

set everything [concat {*}[lmap owner $owners { all_times $owner }]]
if {[llength $everything]} {
  lassign [stats $everything] low mean high
  budget ${key_prefix}_insertion_budget 1 [format "%.0f ps" $insertion_budget] [format "%.1f ps" $high] \
    [expr {$high <= $insertion_budget}]
  budget ${key_prefix}_insertion 0 [format "%.0f ps" $insertion_max] [format "%.1f ps" $high] \
    [expr {$high <= $insertion_max}]
  budget ${key_prefix}_hierarchy_skew 0 [format "%.0f ps" $hierarchy_skew_max] [format "%.1f ps" [expr {$high - $low}]] \
    [expr {$high - $low <= $hierarchy_skew_max}]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
set file $out/latency_$corner.rst
set rst [open $file w]
heading $rst "Clock latency at $corner" =
provenance $rst flow/measure/latency_table.tcl
puts $rst "Times are in ps, early and late arrival averaged. The windows of the budget hold"
puts $rst "at $budget_corner, and the limits on insertion delay and skew at every corner."
puts $rst ""

heading $rst "1 Engine clock pins" -
puts $rst "The table below gives the arrival of $clock at each engine's clock pin, counted"
puts $rst "from the $clock port, and the longest insertion delay and the skew of the clock"
puts $rst "pins behind it."
puts $rst ""
set rows {}
foreach owner $inner_owners {
  if {![info exists insertion($owner)]} {
    continue
  }
  set all [all_times $owner]
  lappend rows [list $owner [format %.1f $pin_time($owner)] [format %.1f $insertion($owner)] \
    [format %.1f [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]] [llength $all]]
}
write_table $rst {instance "clock pin" "longest insertion" skew "clock pins"} $rows

heading $rst "2 Groups inside each engine" -
puts $rst "The table below gives the least, mean and greatest arrival at each group of"
puts $rst "clock pins inside each engine, counted from that engine's clock pin. Gated"
puts $rst "branches are the registers behind a clock gate ($gate_cells), which are also"
puts $rst "counted in their unit. The SRAM rows rest on the SRAMs' typical-only views"
puts $rst "and are estimates."
puts $rst ""
write_table $rst {instance group count least mean greatest spread budget result} $rows_inside

if {[llength $engines]} {
  heading $rst "3 Top registers" -
  puts $rst "The table below gives the arrival at the top's own registers on $clock,"
  puts $rst "counted from the mean engine pin arrival of [format %.1f $pin_mean] ps."
  puts $rst ""
  set rows {}
  foreach key {top gated} title {"top registers" "top gated branches"} {
    if {![llength $times(top,$key)]} {
      lappend rows [list $title 0 -- -- -- --]
      continue
    }
    lassign [stats $times(top,$key)] low mean high
    lappend rows [list $title [llength $times(top,$key)] [format %.1f [expr {$low - $pin_mean}]] \
      [format %.1f [expr {$mean - $pin_mean}]] [format %.1f [expr {$high - $pin_mean}]] [format %.1f [expr {$high - $low}]]]
  }
  write_table $rst {group count least mean greatest spread} $rows
}

heading $rst "[expr {[llength $engines] ? 4 : 3}] Budgets" -
puts $rst "The table below holds these measurements against the budgets and limits."
puts $rst ""
write_table $rst {check budget measured result} $checks
close $rst
puts "wrote $file"

if {[llength $failures]} {
  puts "latency table: [llength $failures] failures"
  exit 1
}
puts "latency table: passed"
