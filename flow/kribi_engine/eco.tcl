# ==============================================================================
# eco.tcl : functional ECO of the routed engine
# ==============================================================================
# Starts from the frozen engine, copies the cones that eco_cones.tcl wrote
# into it, removes the gates that no longer drive anything, places the new
# cells with every other cell locked and routes only the nets whose pins
# changed. A Vt swap on one input path, where the ECO names one, mends its
# setup without moving a cell.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set out    $::env(ECO_REPORT_DIR)
set report [open $out/eco_changes.txt w]

# Constraints as sign-off applies them: port budgets from the routed tree
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

proc record {kind name detail} {
  global report
  puts $report [format "%-10s %-48s %s" $kind $name $detail]
}

# ==============================================================================
# Vt swap on the input path
# ==============================================================================
# Cells of the worst path from ECO_SWAP_FROM to ECO_SWAP_TO that are not SLVT
# take the SLVT master of the same size and footprint. The swap keeps every
# pin shape, so no wire is touched. Without ECO_SWAP_FROM nothing is swapped.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set swap_from $::env(ECO_SWAP_FROM)
set swap_to   $::env(ECO_SWAP_TO)
set swapping  [expr {$swap_from ne ""}]
if {$swapping && $swap_to eq ""} {
  utl::error FLW 943 "ECO_SWAP_FROM is set without ECO_SWAP_TO"
}

proc path_slack {from to kind corner} {
  set paths [find_timing_paths -from [get_ports $from] -to [get_pins $to/D] -path_delay $kind -corner $corner]
  return [get_property [lindex $paths 0] slack]
}

proc path_cells {from to} {
  set cells {}
  set path [lindex [find_timing_paths -from [get_ports $from] -to [get_pins $to/D] -path_delay max -corner slow] 0]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

# Cells are swapped from the port on until the setup slack reaches
# ECO_SWAP_TARGET (ps).
set swap_cells {}
if {$swapping} {
  set setup_before [path_slack $swap_from $swap_to max slow]
  set hold_before  [path_slack $swap_from $swap_to min fast]
  set swap_cells [path_cells $swap_from $swap_to]
}
foreach name $swap_cells {
  if {[path_slack $swap_from $swap_to max slow] >= $::env(ECO_SWAP_TARGET)} {
    break
  }
  set inst   [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL fast_master]} {
    continue
  }

  # port buffers are dont_touch for the flow's repair, not for this swap
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [$db findMaster $fast_master]
  $inst setDoNotTouch $keep
  record resized $name "$master -> $fast_master"
}
if {$swapping} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  puts [format "swap path %s -> %s: setup %.1f -> %.1f ps (SS), hold %.1f -> %.1f ps (FF)" \
    $swap_from $swap_to $setup_before [path_slack $swap_from $swap_to max slow] \
    $hold_before [path_slack $swap_from $swap_to min fast]]
}

# ==============================================================================
# Cones of the changed registers
# ==============================================================================
# The router follows every edit from here on.
remove_fillers
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] 1
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set cone_lines {}
set cone_file [open $::env(ECO_CONES)]
while {[gets $cone_file line] >= 0} {
  if {![string match "#*" $line]} {
    lappend cone_lines $line
  }
}
close $cone_file

# eco_name NAME: a name of the new netlist, marked and unique in the layout
proc eco_name {name} {
  set leaf [regsub {^.*/} $name ""]
  set path [string range $name 0 end-[string length $leaf]]
  return "${path}eco[string trimleft $leaf _]"
}

# Changed registers; a register that the layout lacks is the scan twin of the
# synthesized one, on the clock and scan enable of ECO_NEIGHBOUR and just
# ahead of it in its scan chain
set registers {}
set added_cells {}
set new_registers {}
foreach line $cone_lines {
  lassign $line kind name master
  if {$kind ne "register"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set neighbour [$block findInst $::env(ECO_NEIGHBOUR)]
    if {$neighbour eq "NULL"} {
      utl::error FLW 944 "new register $name needs a neighbour in the layout, and ECO_NEIGHBOUR names none"
    }
    regsub {^DFFHQNx(\d)_} $master {SDFHx\1_} scan_master
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    foreach pin {CLK SE} {
      [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
    }
    set scan_in [$neighbour findITerm SI]
    set chain_net [$scan_in getNet]
    set qn_net [odb::dbNet_create $block [eco_name ${name}_qn]]
    [$inst findITerm QN] connect $qn_net
    [$inst findITerm SI] connect $chain_net
    $scan_in disconnect
    $scan_in connect $qn_net
    lassign [$neighbour getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added_cells $inst
    lappend new_registers $name
    record added $name "$scan_master, in the scan chain just before [$neighbour getName]"
  }
  lappend registers [list $inst [lindex $line 3]]
}

# Gates and their nets
set nets [dict create]
set boundary_pins {}
proc cone_net {ref} {
  global nets block
  lassign $ref kind name pin
  switch $kind {
    port {
      return [[$block findBTerm $name] getNet]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 941 "no instance $name in the layout"
      }
      return [[$inst findITerm $pin] getNet]
    }
    net {
      if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create $block [eco_name $name]]
      }
      return [dict get $nets $name]
    }
  }
}

foreach line $cone_lines {
  lassign $line kind name master pins
  if {$kind ne "gate"} {
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [eco_name $name]]
  foreach pin $pins {
    lassign $pin mterm ref
    [$inst findITerm $mterm] connect [cone_net $ref]
    if {[lindex $ref 0] eq "pin"} {
      lappend boundary_pins [list $inst $mterm]
    }
  }
  lappend added_cells $inst
  record added [$inst getName] $master
}

# D pins to the new cones; the old D nets are kept for the sweep
set old_nets {}
set touched_nets {}
foreach entry $registers {
  lassign $entry inst ref
  set d_pin [$inst findITerm D]
  set old [$d_pin getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    $d_pin disconnect
  }
  set new [cone_net $ref]
  $d_pin connect $new
  lappend touched_nets [$new getName]
}

# ==============================================================================
# Dead gates
# ==============================================================================
# A combinational cell whose output drives no input and no port is removed,
# then the nets that fed it are looked at again.
proc readers {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed_cells 0
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [readers $net] > 0} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [[$iterm getNet] getName]
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
  record removed [$driver getName] "[$master getName], drives nothing after the ECO"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed_cells
}


# ==============================================================================
# Placement of the new cells
# ==============================================================================
# Each new cell starts at the mean place of the cells on its nets, new cells
# taking their own estimates, and is then legalized with every other cell
# locked.
proc neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend places [[$other getInst] getLocation]
      }
    }
  }
  return $places
}

set new_names [lmap inst $added_cells {$inst getName}]
foreach inst $added_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    $inst setLocation 0 0
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added_cells {
    if {[$inst getName] in $new_registers} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set places [neighbours $inst]
    foreach place $places {
      lassign $place x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $places]
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
}

# A boundary input takes the buffered copy of its net whose driver is
# nearest, so that no new load lands on a distant trunk.
proc copies {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[copies $output]
      }
    }
  }
  return $found
}

proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
  }
  return 1e12
}

foreach entry $boundary_pins {
  lassign $entry inst mterm
  set iterm [$inst findITerm $mterm]
  set base [$iterm getNet]
  lassign [$inst getLocation] x y
  set best $base
  foreach net [copies $base] {
    if {[driver_distance $net $x $y] < [driver_distance $best $x $y]} {
      set best $net
    }
  }
  if {$best ne $base} {
    $iterm disconnect
    $iterm connect $best
    lappend touched_nets [$best getName]
    record copy "[$inst getName]/$mterm" "[$base getName] -> [$best getName]"
  }
}
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
}

# legalize_new: detailed placement of the cells that the ECO added, with
# every cell of the start locked
proc legalize_new {} {
  global block original
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

legalize_new
global_route -end_incremental

# ==============================================================================
# Repair of the new paths
# ==============================================================================
# The cones come unsized for their wires. Repair sees every cell and net of
# the start as dont_touch, so it can only size the new cells and buffer the
# new nets.
set kept_touch {}
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]]} {
    if {[$inst isDoNotTouch]} {
      lappend kept_touch [$inst getName]
    }
    $inst setDoNotTouch 1
  }
}
set new_net_names [lsort -unique $touched_nets]
foreach net [$block getNets] {
  if {[$net getName] ni $new_net_names && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

estimate_parasitics -global_routing
global_route -start_incremental
source $::env(ECO_REPAIR_TCL)
legalize_new

foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]]} {
    $inst setDoNotTouch [expr {[$inst getName] in $kept_touch}]
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Nets that gained or lost a pin, repair's included
foreach inst [$block getInsts] {
  if {![dict exists $original [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend touched_nets [[$iterm getNet] getName]
      }
    }
    lassign [$inst getLocation] x y
    record placed [$inst getName] [format "%s at %.3f %.3f um" [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
set touched {}
foreach name [lsort -unique $touched_nets] {
  if {[$block findNet $name] ne "NULL"} {
    lappend touched $name
  }
}

# ==============================================================================
# Routing of the touched nets
# ==============================================================================
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  record rerouted $name ""
}
global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed 1 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ==============================================================================
# Timing after the ECO
# ==============================================================================
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set changed [lmap entry $registers {get_full_name [sta::db_inst_to_sta [lindex $entry 0]]}]
foreach name $changed {
  report_checks -to [get_pins $name/D] -path_delay max -corner slow -digits 1 -format end
  report_checks -to [get_pins $name/D] -path_delay min -corner fast -digits 1 -format end
}
if {$swapping} {
  puts [format "swap path after routing: setup %.1f ps (SS), hold %.1f ps (FF)" \
    [path_slack $swap_from $swap_to max slow] [path_slack $swap_from $swap_to min fast]]
}

# ==============================================================================
# Result
# ==============================================================================
close $report
utl::info FLW 942 "ECO: [llength $added_cells] cells added, $removed_cells removed, [llength $touched] nets rerouted"
write_db $::env(ECO_OUT_DB)
