# ==============================================================================
# flat_timing.tcl : setup and hold across both levels, timed flat
# ==============================================================================

source [file join [file dirname [info script]] load_flat.tcl]
source [file join [file dirname [info script]] tables.tcl]

# ------------------------------------------------------------------------------
# Path groups
# ------------------------------------------------------------------------------
# Each path falls in exactly one group, named after the engine instance or the
# top (its own registers and ports) where it starts and where it ends.
set parts [concat $engines top]
foreach part $parts {
  set cells($part) {}
}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set part top
  foreach engine $engines {
    if {[string first $engine/ $name] == 0} {
      set part $engine
      break
    }
  }
  lappend cells($part) $cell
}
set starts(top) [concat $cells(top) [all_inputs -no_clocks]]
set ends(top)   [concat $cells(top) [all_outputs]]
foreach engine $engines {
  set starts($engine) $cells($engine)
  set ends($engine)   $cells($engine)
}
foreach part $parts {
  puts "$part: [llength $cells($part)] registers"
}

set groups {}
foreach from $parts {
  foreach to $parts {
    if {![llength $starts($from)] || ![llength $ends($to)]} {
      continue
    }
    set group [expr {$from eq $to ? $from : "${from}_to_$to"}]
    group_path -name $group -from $starts($from) -to $ends($to)
    lappend groups $group
  }
}

# ------------------------------------------------------------------------------
# Worst path of each group
# ------------------------------------------------------------------------------
set summary [open $out/flat_${mode}_$corner.rpt w]
puts $summary "$top flat, mode $mode, corner $corner, times in ps"
puts $summary [format "%-5s  %-28s %9s  %-40s %s" check group slack startpoint endpoint]

foreach {kind delay} {setup max hold min} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1] {
    set slack [get_property $end slack]
    set group [$end path_group_name]
    set from  [get_full_name [get_property $end startpoint]]
    set to    [get_full_name [get_property $end endpoint]]
    puts $summary [format "%-5s  %-28s %9.1f  %-40s %s" $kind $group $slack $from $to]
    if {$group ni $groups} {
      puts "note: $kind path outside the groups, in $group"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $out/flat_${mode}_${corner}_$kind.rpt

  if {$worst eq ""} {
    fail "$kind: no timed path in $top"
    continue
  }
  judge ${top}_flat_${mode}_${corner}_$kind [expr {$worst >= 0}] \
    [format "%s flat %s %s %s slack %.1f ps" $top $mode $corner $kind $worst]
}
close $summary

# ------------------------------------------------------------------------------
# Spine hops
# ------------------------------------------------------------------------------
# The ten worst hold paths of each direction between the top's registers and
# the engines' registers, with the engine pin that each one crosses.

# crossed_pin END ENGINE: the engine pin on the path, found by the net inside
# the engine at the point where the path enters or leaves it
proc crossed_pin {end engine} {
  set inside ""
  set previous ""
  set start [get_full_name [get_property $end startpoint]]
  set pins [lreverse [[$end path] pins]]
  set first [lsearch -exact [lmap pin $pins { get_full_name $pin }] $start]
  foreach pin [lrange $pins [expr {max($first, 0)}] end] {
    set here [expr {[string first $engine/ [get_full_name $pin]] == 0}]
    if {$previous ne "" && $here != $previous} {
      set inside [expr {$here ? $pin : $last}]
      break
    }
    set previous $here
    set last $pin
  }
  if {$inside eq ""} {
    return --
  }
  set local [string range [get_full_name [get_nets -of_objects $inside]] [string length $engine/] end]
  return [expr {[get_pins -quiet $engine/$local] ne "" ? $local : "--"}]
}

if {[llength $engines]} {
  set engine_cells [concat {*}[lmap engine $engines { set cells($engine) }]]
  set rows {}
  foreach direction {"top to engine" "engine to top"} from [list $cells(top) $engine_cells] to [list $engine_cells $cells(top)] {
    set hop_ends [find_timing_paths -path_delay min -from $from -to $to -group_path_count 10 -endpoint_path_count 1]
    if {![llength $hop_ends]} {
      fail "no hold path from $direction"
      continue
    }
    set ranked [lsort -real -index 0 [lmap end $hop_ends { list [get_property $end slack] $end }]]
    set rank 0
    foreach entry [lrange $ranked 0 9] {
      lassign $entry slack end
      set from_name [get_full_name [get_property $end startpoint]]
      set to_name   [get_full_name [get_property $end endpoint]]
      set engine [lindex [split [expr {$direction eq "top to engine" ? $to_name : $from_name}] /] 0]
      lappend rows [list [incr rank] $direction $engine [crossed_pin $end $engine] $from_name $to_name [format %.1f $slack]]
    }
  }

  set file $out/hops_${mode}_$corner.rst
  set rst [open $file w]
  heading $rst "Hold on the spine hops, $mode at $corner" =
  provenance $rst flow/measure/flat_timing.tcl
  puts $rst ""
  puts $rst "The table below lists the ten worst hold paths of each direction between a"
  puts $rst "register of the top and a register of an engine, with the engine pin that"
  puts $rst "each one crosses. Margins are hold slacks in ps, with 5% OCV and 8 ps of"
  puts $rst "hold uncertainty."
  puts $rst ""
  write_table $rst {rank direction engine pin startpoint endpoint margin} $rows
  close $rst
  puts "wrote $file"
}

# ------------------------------------------------------------------------------
# Engine port budgets
# ------------------------------------------------------------------------------
# The engine's sign-off writes its constraints as applied, port by port and
# in its own time unit. Each group's share of the period and its minimum delay
# on the top's side come from there, and its worst slack in each placement
# from this run.
if {[llength $engines]} {
  set block_sdc [expr {[info exists ::env(MEASURE_BLOCK_SDC)] ? $::env(MEASURE_BLOCK_SDC) : ""}]
  set block_period ""
  set delays [dict create]
  if {$block_sdc eq "" || ![file readable $block_sdc]} {
    fail "the engine's applied constraints are missing (MEASURE_BLOCK_SDC '$block_sdc')"
  } else {
    set channel [open $block_sdc]
    foreach line [split [read $channel] "\n"] {
      regexp {^create_clock\s.*-period\s+(\S+)\s.*\{clk\}} $line -> block_period
      if {![regexp {^set_(input|output)_delay\s+(\S+)\s.*\[get_ports (?:\{([^\}]+)\}|(\S+?))\]} $line -> kind value braced bare]} {
        continue
      }
      set port [expr {$braced ne "" ? $braced : $bare}]
      set bounds [regexp -all -inline -- {-m(?:in|ax)\M} $line]
      foreach bound [expr {[llength $bounds] ? $bounds : {-min -max}}] {
        dict lappend delays $port,[string range $bound 1 end] $value
      }
    }
    close $channel
    if {$block_period eq "" || ![dict size $delays]} {
      fail "$block_sdc holds no clk period or no port delay"
      set block_period ""
    }
  }
}

if {[llength $engines] && $block_period ne ""} {
  source [file join [file dirname [info script]] engine_ports.tcl]
  set period [get_property [get_clocks clk] period]
  set scale  [expr {$period / $block_period}]

  # range_of VALUES: least and greatest, in ps
  proc range_of {values} {
    set low  [format %.1f [expr {[tcl::mathfunc::min {*}$values] * $::scale}]]
    set high [format %.1f [expr {[tcl::mathfunc::max {*}$values] * $::scale}]]
    return [expr {$low eq $high ? $low : "$low to $high"}]
  }

  # Budgets of the groups, as the first engine's pins name them
  set budget_rows {}
  set groups_of_first [port_pins [lindex $engines 0]]
  foreach group [dict keys $port_groups] {
    if {![dict exists $groups_of_first $group]} {
      continue
    }
    set pins [dict get $groups_of_first $group]
    set direction [get_property [lindex $pins 0] direction]
    set max {}
    set min {}
    set bare {}
    foreach pin $pins {
      set port [string range [get_full_name $pin] [string length [lindex $engines 0]/] end]
      if {![dict exists $delays $port,max] || ![dict exists $delays $port,min]} {
        lappend bare $port
        continue
      }
      lappend max {*}[dict get $delays $port,max]
      lappend min {*}[dict get $delays $port,min]
    }
    if {[llength $bare]} {
      fail "$group: [llength $bare] engine ports without an input or output delay, first [lrange $bare 0 4]"
    }
    if {![llength $max]} {
      lappend budget_rows [list $group $direction [llength $pins] -- -- --]
      continue
    }
    set top_share [expr {[tcl::mathfunc::max {*}$max] / $block_period}]
    lappend budget_rows [list $group $direction [llength $pins] \
      [format "%s (%.0f%%)" [range_of $max] [expr {100.0 * $top_share}]] \
      [format "%.1f (%.0f%%)" [expr {(1.0 - $top_share) * $period}] [expr {100.0 * (1.0 - $top_share)}]] \
      [range_of $min]]
  }

  # Worst slack of each group in each placement
  set slack_rows {}
  set tsv [open $out/ports_${mode}_$corner.tsv w]
  puts $tsv "engine\tgroup\tsetup\thold\tsram"
  foreach engine $engines {
    set found [port_pins $engine]
    foreach group [dict keys $port_groups] {
      if {![dict exists $found $group]} {
        continue
      }
      set pins [dict get $found $group]
      set row [list $engine $group]
      set sram 0
      foreach delay {max min} {
        set worst [group_slack $pins $delay]
        if {![llength $worst]} {
          puts "note: $engine $group has no timed [expr {$delay eq "max" ? "setup" : "hold"}] path in $mode"
          lappend row untimed
          continue
        }
        lappend row [format %.1f [lindex $worst 0]]
        set sram [expr {$sram || [lindex $worst 1]}]
      }
      lappend row [expr {$sram ? "yes" : "no"}]
      puts $tsv [join $row "\t"]
      lappend slack_rows $row
    }
  }
  close $tsv

  set file $out/ports_${mode}_$corner.rst
  set rst [open $file w]
  heading $rst "Engine port budgets, $mode at $corner" =
  provenance $rst flow/measure/flat_timing.tcl
  puts $rst "The engine's constraints were read as applied from $block_sdc."
  puts $rst ""
  puts $rst "The table below gives each engine port group's budget. The top's share is"
  puts $rst "the maximum input or output delay that the engine's constraints set, and"
  puts $rst "the engine keeps the rest of the [format %.1f $period] ps period. The minimum delay"
  puts $rst "is the constraints' -min value, for outputs a set_output_delay with the"
  puts $rst "sign that they give it. Times are in ps."
  puts $rst ""
  write_table $rst {group direction pins "top's share" "engine's share" "minimum delay"} $budget_rows
  puts $rst "The table below gives the worst setup and hold slack, in ps, of the paths"
  puts $rst "through each group's pins in each placement, timed flat, and whether one of"
  puts $rst "those two paths passes an SRAM, whose typical-only view makes it an estimate."
  puts $rst ""
  write_table $rst {engine group setup hold SRAM} $slack_rows
  close $rst
  puts "wrote $file"
}

if {[llength $failures]} {
  puts "flat timing: [llength $failures] failures"
  exit 1
}
puts "flat timing: passed"
