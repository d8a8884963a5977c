# ==============================================================================
# scan_stitch.tcl : stitch scan chains by placed location
# ==============================================================================
# SCAN_CLOCK_CHAINS lists each clock with its number of chains, numbered in that
# order. The flops of a clock are cut into horizontal bands of equal count, one
# chain a band, and each chain runs west to east, from scan_in[k] to
# scan_out[k]. SCAN_BLOCKS names hardened blocks that the chains of the first
# clock pass through in turn, from their scan_in[k] to their scan_out[k].

set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Drives a port from a net. Whatever drove the port before (the constant of
# the RTL) is removed once nothing else reads it.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || $old eq $net} {
    return
  }
  set readers 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      incr readers
    }
  }
  if {$readers == 0 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
}

proc location {inst} {
  return [$inst getLocation]
}

set scan_blocks {}
if {[info exists ::env(SCAN_BLOCKS)]} {
  set scan_blocks $::env(SCAN_BLOCKS)
}

set chain 0
set first_clock 1
foreach {clock count} $::env(SCAN_CLOCK_CHAINS) {
  # Scan flops of this clock
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [location $inst] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]

  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last  [expr {($band + 1) * $total / $count - 1}]
    set members [lsort -integer -index 1 [lrange $flops $first $last]]

    # Where the chain passes through blocks, the flops west of the die's
    # centre come before them and the rest after, so that no hop spans the die.
    set before $members
    set after  {}
    if {$first_clock && [llength $scan_blocks]} {
      set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
      set before {}
      foreach member $members {
        if {[lindex $member 1] < $centre} {
          lappend before $member
        } else {
          lappend after $member
        }
      }
    }

    set net [port_net "scan_in\[$chain\]"]
    set link 0
    foreach member $before {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $net
      set net [output_net [$inst findITerm QN] "scan_chain_${chain}_$link"]
      incr link
    }

    if {$first_clock} {
      foreach name $scan_blocks {
        set inst [$block findInst $name]
        set scan_in [$inst findITerm "scan_in\[$chain\]"]
        $scan_in disconnect
        $scan_in connect $net
        set net [output_net [$inst findITerm "scan_out\[$chain\]"] "${name}_scan_out_$chain"]
      }
    }

    foreach member $after {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $net
      set net [output_net [$inst findITerm QN] "scan_chain_${chain}_$link"]
      incr link
    }

    drive_port "scan_out\[$chain\]" $net
    utl::info FLW 921 "scan chain $chain on $clock: [llength $members] flops"
    incr chain
  }
  set first_clock 0
}
