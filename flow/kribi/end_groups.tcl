# ==============================================================================
# end_groups.tcl : fence the top's units at the west and east ends
# ==============================================================================
# Sourced before global placement. A fence keeps every cell outside its group
# out, and regions that took the units alone lost the port buffers, the
# repair buffers and the stream's input registers to the spine's mouth, so
# that 1,639 nets crossed a boundary of 520 tracks (top run R3). Each group
# therefore also takes the registers on its ports and the top-level cells
# that reach only its end, a strip along each edge stays free for the port
# buffers made after this step, and the fences go before the first repair
# (end_release.tcl).

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# Nets that clock, reset or enable whole groups tie every unit together.
proc is_global {net} {
  if {[$net getSigType] ne "SIGNAL"} {
    return 1
  }
  return [expr {[llength [$net getITerms]] > $::env(TOP_END_FANOUT_LIMIT)}]
}

proc output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [is_global $net]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
  }
  return $loads
}

# ------------------------------------------------------------------------------
# Engines and ends
# ------------------------------------------------------------------------------
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend engines $inst
  }
}
if {[llength $engines] != 4} {
  utl::error FLW 930 "expected four engines, found [llength $engines]"
}

set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set west_edge  [$die xMax]
set east_edge  [$die xMin]
set east_pair  {}
foreach engine $engines {
  set box [$engine getBBox]
  set west_edge [expr {min($west_edge, [$box xMin])}]
  set east_edge [expr {max($east_edge, [$box xMax])}]
  if {[$box xMin] > $die_middle} {
    lappend east_pair [$engine getName]
  }
}

# ------------------------------------------------------------------------------
# Unit cells
# ------------------------------------------------------------------------------
# Cells of the named units, less those that feed only the east pair (the
# distributor's centre and east bus stages, the merge's pops of engines 2
# and 3), which stay free: a cell feeds only the east pair when every load
# it drives is an east-pair engine pin or another such cell.
array set spine {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $east_pair [$inst getName]] >= 0} {
    set spine([$inst getName]) 1
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists spine($name)] || [[$inst getMaster] isBlock]} {
      continue
    }
    set loads [output_loads $inst]
    if {$loads eq {}} {
      continue
    }
    set all 1
    foreach load $loads {
      if {![info exists spine([[$load getInst] getName])]} {
        set all 0
        break
      }
    }
    if {$all} {
      set spine($name) 1
      set changed 1
    }
  }
}

array set ::side {}
foreach {end units} [list west $::env(TOP_WEST_UNITS) east $::env(TOP_EAST_UNITS)] {
  foreach unit $units {
    set count 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match $unit/* $name] && ![info exists spine($name)]} {
        set ::side($name) $end
        incr count
      }
    }
    if {$count == 0} {
      utl::error FLW 931 "unit $unit has no cells"
    }
    utl::info FLW 932 "$unit: $count cells to the $end end"
  }
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# The registers on the stream ports, found through at most four cells of
# logic (buffers, reset gating): the input registers join the west end and
# the output registers the east end.
set ::port_depth 4

proc input_registers {net depth} {
  set found {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      lappend found [$inst getName]
    } elseif {$depth > 0} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend found {*}[input_registers [$iterm getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc output_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      lappend found [$inst getName]
    } elseif {$depth > 0} {
      foreach input [$inst getITerms] {
        set from [$input getNet]
        if {[$input isInputSignal] && $from ne "NULL" && ![is_global $from]} {
          lappend found {*}[output_registers $from [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

array set ::port_side {}
set port_registers {west 0 east 0}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set end [expr {[$box xMin] <= [$die xMin] ? "west" : "east"}]
  set ::port_side([$net getName]) $end
  set name [$bterm getName]
  if {[string match in_* $name]} {
    set registers [input_registers $net $::port_depth]
  } elseif {[string match out_* $name]} {
    set registers [output_registers $net $::port_depth]
  } else {
    continue
  }
  if {$registers eq {}} {
    utl::error FLW 933 "port $name reaches no register"
  }
  foreach register $registers {
    if {![info exists ::side($register)]} {
      dict incr port_registers $end
    }
    set ::side($register) $end
  }
}
utl::info FLW 934 "port registers outside the units: [dict get $port_registers west] west, [dict get $port_registers east] east"

# ------------------------------------------------------------------------------
# Top-level cells
# ------------------------------------------------------------------------------
# A cell of the top's own logic (glue, ties) joins an end when each of its
# signal nets reaches only that end's cells and ports.
proc neighbour_end {inst} {
  set end {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [is_global $net]} {
      continue
    }
    if {[info exists ::port_side([$net getName])]} {
      set other $::port_side([$net getName])
      if {$end ne {} && $end ne $other} {
        return {}
      }
      set end $other
    }
    foreach pin [$net getITerms] {
      set name [[$pin getInst] getName]
      if {$name eq [$inst getName]} {
        continue
      }
      if {![info exists ::side($name)]} {
        return {}
      }
      if {$end ne {} && $end ne $::side($name)} {
        return {}
      }
      set end $::side($name)
    }
  }
  return $end
}

set glue {west 0 east 0}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists ::side($name)] || [info exists spine($name)] || [[$inst getMaster] isBlock]
        || [[$inst getMaster] getType] ne "CORE" || [string first / $name] >= 0} {
      continue
    }
    set end [neighbour_end $inst]
    if {$end ne {}} {
      set ::side($name) $end
      dict incr glue $end
      set changed 1
    }
  }
}
utl::info FLW 935 "top-level cells joined: [dict get $glue west] west, [dict get $glue east] east"

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------
# Each fence ends where the rows end beside the engines' halo.
set west_rows [$core xMin]
set east_rows [$core xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $west_edge} {
    set west_rows [expr {max($west_rows, [$box xMax])}]
  }
  if {[$box xMin] >= $east_edge} {
    set east_rows [expr {min($east_rows, [$box xMin])}]
  }
}
set strip [expr {round($::env(TOP_PORT_STRIP) * $dbu)}]
set boxes [dict create \
  west [list [expr {[$core xMin] + $strip}] $west_rows] \
  east [list $east_rows [expr {[$core xMax] - $strip}]]]

foreach end {west east} {
  lassign [dict get $boxes $end] x0 x1
  set region [odb::dbRegion_create $block ${end}_end]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
  set group [odb::dbGroup_create $region ${end}_end]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists ::side($name)] && $::side($name) eq $end} {
      $group addInst $inst
      incr count
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set room [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {[$core yMax] - [$core yMin]}]]}]
  utl::info FLW 936 [format "%s end: %d cells, %.0f um2 in %.0f um2 (%.1f%%), x %.3f to %.3f" \
    $end $count $area $room [expr {100.0 * $area / $room}] [microns $x0] [microns $x1]]
}
