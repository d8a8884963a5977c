# ==============================================================================
# post_cts.tcl : SRAM clocks, port buffers, constraints and repair
# ==============================================================================

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the net
# that feeds the leaf buffer nearest to it, so the SRAM is clocked with its
# neighbouring flops. The buffer is a twin of the one that drives that net,
# which is sized for about 30 fF, as the SRAM pin with its wire is. Hung on the
# leaf itself, the SRAM's 25 fF pin slowed that leaf by some 40 ps, with a slew
# near 100 ps at its flops; a leaf buffer of its own was still 80 ps slow.
proc leaf_drivers {} {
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
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$driver ne "" && $sinks > 0 && ![behind_gate $net]} {
      lassign [$driver getAvgXY] found x y
      lappend leaves [list [$driver getInst] $x $y]
    }
  }
  return $leaves
}

# A net behind a clock gate does not pulse in every cycle, so no SRAM may hang
# on it. The clock is followed back through the tree's buffers to the port or
# to a gate.
proc behind_gate {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [signal_iterm $inst 0]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}

proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

set block  [ord::get_db_block]
set leaves [leaf_drivers]
set index 0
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
    lassign $leaf driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "no register tree leaf for [$inst getName]"
  }
  set feed [[signal_iterm $best 0] getNet]
  set master [[[$feed getFirstOutput] getInst] getMaster]

  set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clknet_$index]
  $net setSigType CLOCK
  [signal_iterm $buffer 0] connect $feed
  [signal_iterm $buffer 1] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 932 "[$inst getName] clock by [$buffer getName] from [$feed getName], beside [$best getName]"
  incr index
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Sign-off wants a buffer between every port and the logic. Repair before the
# tree took the buffer off inputs that drive one register alone, and the scan
# stitcher joins scan_out straight to the last flop of its chain. The loads of
# an input other than buffers move behind a buffer of their own at its pin,
# and an output that a buffer does not drive gets one at its pin. The input
# buffers are then kept as they are, since repair behind the tree took three
# of them off again (engine sign-off, run R2). Output buffers stay free for
# repair to size: kept at their first size, they cost the engine's outputs
# 11 ps of setup (run R3).
set cell [expr {[info exists ::env(PORT_BUFFER_CELL)] ? $::env(PORT_BUFFER_CELL) : $::env(ABC_DRIVER_CELL)}]
set ::port_buffer [[ord::get_db] findMaster $cell]

# Port buffering before the tree may use a delay cell (HB*), which is then
# taken for the port's buffer at the port buffer's size. Counted as a load, it
# got a second buffer ahead of it, 40 ps on the engine's input paths (R20).
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {[string match HB* $master]} {
    $inst swapMaster $::port_buffer
    return 1
  }
  return [string match BUF* $master]
}

proc place_at_port {buffer bterm} {
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

set index 0
set kept {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }

  # Inputs
  if {[$bterm getIoType] eq "INPUT"} {
    set bare {}
    foreach iterm [$net getITerms] {
      if {[is_buffer [$iterm getInst]]} {
        lappend kept [$iterm getInst]
      } else {
        lappend bare $iterm
      }
    }
    if {![llength $bare]} {
      continue
    }
    set buffer [odb::dbInst_create $block $::port_buffer port_buf_$index]
    set inner [odb::dbNet_create $block port_net_$index]
    foreach iterm $bare {
      $iterm connect $inner
    }
    [signal_iterm $buffer 0] connect $net
    [signal_iterm $buffer 1] connect $inner
    place_at_port $buffer $bterm
    lappend kept $buffer
    utl::info FLW 933 "[$bterm getName] buffered by [$buffer getName]"
    incr index
    continue
  }

  # Outputs
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength [$net getITerms]] == 1} {
    continue
  }
  # The port keeps its net, whose name a netlist gives the port, and the
  # driver and inner loads move to a new one.
  set buffer [odb::dbInst_create $block $::port_buffer port_buf_$index]
  set inner [odb::dbNet_create $block port_net_$index]
  foreach iterm [$net getITerms] {
    $iterm connect $inner
  }
  [signal_iterm $buffer 0] connect $inner
  [signal_iterm $buffer 1] connect $net
  place_at_port $buffer $bterm
  utl::info FLW 934 "[$bterm getName] buffered by [$buffer getName]"
  incr index
}
foreach inst $kept {
  $inst setDoNotTouch 1
}
utl::info FLW 935 "[llength $kept] input port buffers kept from repair"
global_connect
detailed_placement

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
# The layout tool's own repair settings, where the make include names them
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
