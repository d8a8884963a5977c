# ==============================================================================
# check_floorplan.tcl : floorplan rules of a placed level
# ==============================================================================
# Reads CHECK_DEF of level CHECK_LEVEL and exits 1 on the first broken rule
# list. Figures are printed for the run record.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set level $::env(CHECK_LEVEL)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures {}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# ------------------------------------------------------------------------------
# Level rules
# ------------------------------------------------------------------------------
# Utilization counts cells, taps and macros over the core. At the top the four
# engines alone fill 79% of it.
if {$level eq "kribi_engine"} {
  set max_utilization 0.72
  set macro_orients   {R0 MY}
  set pin_layers      {M3 M5}
  set max_layer       M6
  set pin_sides       {south *}
} else {
  set max_utilization 0.92
  set macro_orients   {}
  set pin_layers      {M4 M6}
  set max_layer       M7
  set pin_sides {
    west {in_* h* clk rst_n scan_in* scan_en}
    east {out_* scan_out*}
  }
  set engine_orients {u_engine0 R0 u_engine1 MX u_engine2 R0 u_engine3 MX}
}
set max_channel 12.0

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "die %.2f x %.2f um, core %.1f um2" [um [$die dx]] [um [$die dy]] $core_area]
puts [format "cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area [expr {100 * $utilization}]]
if {$utilization > $max_utilization} {
  fail [format "utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

# ------------------------------------------------------------------------------
# Macros: orientation, inside the core, channels
# ------------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name   [$inst getName]
  set orient [$inst getOrient]
  if {$level eq "kribi_engine"} {
    if {$orient ni $macro_orients} {
      fail "$name stands $orient, not one of $macro_orients"
    }
  } elseif {[dict exists $engine_orients $name]} {
    if {$orient ne [dict get $engine_orients $name]} {
      fail "$name stands $orient, not [dict get $engine_orients $name]"
    }
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
}

# Channels. In the engine each SRAM's pin edge (east for MY, west for R0)
# faces a channel to its nearest neighbour. In the top every gap between
# neighbouring engines is a channel: the spine and the one between the pairs.
proc neighbour_gap {inst direction} {
  set a [$inst getBBox]
  set best ""
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    set b [$other getBBox]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    switch $direction {
      east  { set gap [expr {$overlap_y > 0 ? [$b xMin] - [$a xMax] : -1}] }
      west  { set gap [expr {$overlap_y > 0 ? [$a xMin] - [$b xMax] : -1}] }
      north { set gap [expr {$overlap_x > 0 ? [$b yMin] - [$a yMax] : -1}] }
    }
    if {$gap >= 0 && ($best eq "" || $gap < [lindex $best 0])} {
      set best [list $gap [$other getName]]
    }
  }
  return $best
}

foreach inst $macros {
  if {$level eq "kribi_engine"} {
    set directions [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
  } else {
    set directions {east north}
  }
  foreach direction $directions {
    set found [neighbour_gap $inst $direction]
    if {$found eq ""} {
      continue
    }
    lassign $found gap other
    set gap [um $gap]
    puts [format "channel %6.2f um  %s %s of %s" $gap $other $direction [$inst getName]]
    if {$gap > $max_channel} {
      fail [format "channel of %.2f um between %s and %s" $gap [$inst getName] $other]
    }
  }
}

# ------------------------------------------------------------------------------
# Pins: side and layer
# ------------------------------------------------------------------------------
proc side_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc allowed_side {name} {
  foreach {side patterns} $::pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return none
}

set pins_checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side  [side_of $box]
      set layer [[$box getTechLayer] getName]
      set want  [allowed_side $name]
      if {$side ne $want} {
        fail "pin $name on the $side edge, not $want"
      }
      if {$layer ni $pin_layers} {
        fail "pin $name on $layer, not one of $pin_layers"
      }
      incr pins_checked
    }
  }
}
puts "pins checked: $pins_checked"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
if {$::env(MAX_ROUTING_LAYER) ne $max_layer} {
  fail "signal routing ends on $::env(MAX_ROUTING_LAYER), not $max_layer"
}
if {$level eq "kribi_engine"} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
          fail "supply net [$net getName] reaches [$layer getName]"
          break
        }
      }
    }
  }
}

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] rules broken"
  exit 1
}
puts "floorplan check: passed"
