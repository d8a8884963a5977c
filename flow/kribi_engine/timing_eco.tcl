# ==============================================================================
# timing_eco.tcl : Vt swaps for the routed engine's last misses
# ==============================================================================
# A swap takes a cell of the same size and footprint in another Vt, so every
# pin shape stays and no cell or wire moves. Setup misses at SS take faster
# cells along their worst paths, hold misses at FF slower ones, and a swap
# that pushes the other check under its target is taken back.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# Constraints as sign-off applies them: port budgets from the mean arrival of
# the routed tree, which is found on extracted wires, so the constraints are
# read again once the wires are extracted.
set ::clock_tree_built 0
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)

set setup_target [expr {$::env(TIMING_ECO_SETUP_TARGET) * 1.0}]
set port_target  [expr {$::env(TIMING_ECO_PORT_TARGET) * 1.0}]
set hold_target  [expr {$::env(TIMING_ECO_HOLD_TARGET) * 1.0}]
set slvt_share   $::env(TIMING_ECO_SLVT_SHARE)
set rounds       $::env(TIMING_ECO_ROUNDS)
set changes      [open $::env(TIMING_ECO_CHANGES) w]

# ------------------------------------------------------------------------------
# Cells and their Vt
# ------------------------------------------------------------------------------
# Vt from slowest to fastest, as the suffix of the master's name
set flavours {R L SL}

proc flavour {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

proc swapped_master {master_name step} {
  global db flavours
  set vt [flavour $master_name]
  set index [expr {[lsearch $flavours $vt] + $step}]
  if {$vt eq "" || $index < 0 || $index >= [llength $flavours]} {
    return NULL
  }
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name _ASAP7_75t_[lindex $flavours $index] name
  return [$db findMaster $name]
}

set logic_cells 0
set slvt_cells  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr logic_cells
  if {[flavour [$master getName]] eq "SL"} {
    incr slvt_cells
  }
}

# Clock tree cells and clock gates keep their Vt, so that the tree's arrivals
# stay as built.
proc on_clock_network {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
proc worst_slack {kind corner} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Worst slack of the paths through one cell
proc cell_slack {inst kind corner} {
  set pins [get_pins -quiet [$inst getName]/*]
  set paths [find_timing_paths -through $pins -path_delay $kind -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Cells of a path with the delay of their arc, the slowest first
proc path_stages {path} {
  global block
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && $previous ne ""} {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL"} {
        lappend stages [list $inst [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $stages]
}

# Register of a path's end, for a swap of the capturing flip-flop
proc end_register {path} {
  global block
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} {
    return {}
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $end]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    return {}
  }
  return [list [list $inst 0.0]]
}

# Setup target of a path. Sign-off's extraction read the routed engine's
# input port nets and the pin registers' leaves up to 8.2 ps worse than the
# layout tool's (run C7's first layout, g_addr_q[3] and [5]), so paths from
# the input ports are held to a larger target.
proc path_target {path} {
  global setup_target port_target
  set start [get_property $path startpoint]
  if {[get_property $start is_port] && [get_property $start direction] eq "input"} {
    return $port_target
  }
  return $setup_target
}

# Slack of the worst path to one end, as timed now
proc end_slack {end kind corner} {
  set paths [find_timing_paths -to $end -path_delay $kind -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc swap {inst master} {
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $keep
}

# ------------------------------------------------------------------------------
# Setup at SS
# ------------------------------------------------------------------------------
# Each round takes, on the worst path to each missing end, its slowest cell
# that can go faster, or else the capturing flip-flop, while the SLVT share
# stays under its cap.
set setup_before [worst_slack max slow]
set hold_before  [worst_slack min fast]
set faster 0
set slower 0
set undone 0
set tried [dict create]

for {set round 0} {$round < $rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max [expr {max($setup_target, $port_target)}] \
    -group_path_count 2000 -endpoint_path_count 1]
  set changed 0
  foreach path $paths {
    set worst [lindex [find_timing_paths -to [get_property $path endpoint] -path_delay max -corner slow \
      -group_path_count 1] 0]
    if {[get_property $worst slack] >= [path_target $worst]} {
      continue
    }
    foreach stage [concat [path_stages $worst] [end_register $worst]] {
      set inst [lindex $stage 0]
      set name [$inst getName]
      if {[dict exists $tried $name] || [on_clock_network $inst]} {
        continue
      }
      set from [[$inst getMaster] getName]
      set master [swapped_master $from 1]
      if {$master eq "NULL"} {
        continue
      }
      set to [$master getName]
      if {[flavour $to] eq "SL" && ($slvt_cells + 1) > $slvt_share * $logic_cells} {
        continue
      }
      dict set tried $name 1
      swap $inst $master
      if {[cell_slack $inst min fast] < $hold_target} {
        swap $inst [$db findMaster $from]
        incr undone
        continue
      }
      if {[flavour $to] eq "SL"} {
        incr slvt_cells
      }
      puts $changes [format "faster  %-56s %s -> %s" $name $from $to]
      incr faster
      incr changed
      break
    }
  }
  if {$changed == 0} {
    break
  }
}

# ------------------------------------------------------------------------------
# Hold at FF
# ------------------------------------------------------------------------------
# Only ends at registers and macros are mended here: the layout tool reads an
# output port's hold worse than sign-off, since it counts the -reference_pin
# latency from the late arrival.
for {set round 0} {$round < $rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -corner fast -slack_max $hold_target \
    -group_path_count 2000 -endpoint_path_count 1]
  set changed 0
  foreach path $paths {
    set end [get_property $path endpoint]
    if {[get_property $end is_port] || [end_slack $end min fast] >= $hold_target} {
      continue
    }
    foreach stage [path_stages [lindex [find_timing_paths -to $end -path_delay min -corner fast \
        -group_path_count 1] 0]] {
      set inst [lindex $stage 0]
      set name [$inst getName]
      if {[dict exists $tried $name] || [on_clock_network $inst]} {
        continue
      }
      set from [[$inst getMaster] getName]
      set master [swapped_master $from -1]
      if {$master eq "NULL"} {
        continue
      }
      set to [$master getName]
      dict set tried $name 1
      swap $inst $master
      if {[cell_slack $inst max slow] < $setup_target} {
        swap $inst [$db findMaster $from]
        incr undone
        continue
      }
      if {[flavour $from] eq "SL"} {
        incr slvt_cells -1
      }
      puts $changes [format "slower  %-56s %s -> %s" $name $from $to]
      incr slower
      incr changed
      break
    }
  }
  if {$changed == 0} {
    break
  }
}
close $changes

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
puts [format "timing ECO: setup %.1f -> %.1f ps (SS), hold %.1f -> %.1f ps (FF)" \
  $setup_before [worst_slack max slow] $hold_before [worst_slack min fast]]
puts [format "timing ECO: %d cells faster, %d slower, %d swaps taken back; SLVT %d of %d cells (%.1f%%)" \
  $faster $slower $undone $slvt_cells $logic_cells [expr {100.0 * $slvt_cells / $logic_cells}]]
report_tns -max -digits 1
report_tns -min -digits 1
write_db $::env(TIMING_ECO_OUT)
