# ==============================================================================
# post_cts.tcl : SRAM clocks, propagated constraints and repair
# ==============================================================================

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# Each SRAM clock pin joins the leaf net of the register tree whose driver is
# nearest to it, so the SRAMs are clocked with their neighbouring flops.
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$driver ne "" && $sinks > 0} {
      lassign [$driver getAvgXY] found x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}

set leaves [leaf_nets]
foreach entry $::sram_clock_pins {
  lassign $entry iterm original
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    set pin_x [$box xMin]
    set pin_y [$box yMin]
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "no register tree leaf for [$inst getName]"
  }
  $iterm connect $best
  utl::info FLW 932 "[$inst getName] clock on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

# ------------------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------------------
# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
