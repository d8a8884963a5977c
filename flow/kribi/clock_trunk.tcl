# ==============================================================================
# clock_trunk.tcl : top clock trunk along the spine
# ==============================================================================
# The clk port drives a chain of buffers along the spine to the point midway
# between the two engine pairs. There the trunk splits into two branches of
# equal length and equal cells, each ending in a buffer between the clock pins
# of one mirrored pair, so all four engine pins see one arrival. The top's own
# registers hang on clk_top, whose root buffer is fed ahead of the split, and the
# tree builder builds only clk_top and hclk. clock_balance.tcl then delays
# clk_top to the engines' register latency.

source [file join [file dirname [info script]] .. common pre_cts.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set trunk_cell [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set ::clock_trunk_cells {}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffer at x, y (um) from net 'from' to a new net 'name'
proc trunk_buffer {name from x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [signal_pin $inst 0] connect $from
  [signal_pin $inst 1] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::clock_trunk_cells $inst
  return $net
}
set ::trunk_master $trunk_cell

# ------------------------------------------------------------------------------
# Sinks of clk
# ------------------------------------------------------------------------------
set clock_net [[$block findBTerm clk] getNet]
set engine_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "kribi_engine"} {
    lappend engine_pins $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend register_pins $iterm
  }
}
if {[llength $engine_pins] != 4} {
  utl::error FLW 940 "clk reaches [llength $engine_pins] engine pins, not 4"
}

# Engine pins by pair, west and east, from their places
set pins_x {}
set pins_y {}
foreach iterm $engine_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pins_x [expr {$x / double($dbu)}]
  lappend pins_y [expr {$y / double($dbu)}]
}
set sorted [lsort -real $pins_x]
set west_x [expr {([lindex $sorted 0] + [lindex $sorted 1]) / 2.0}]
set east_x [expr {([lindex $sorted 2] + [lindex $sorted 3]) / 2.0}]
set spine_y [expr {[tcl::mathop::+ {*}$pins_y] / 4.0}]
set split_x [expr {($west_x + $east_x) / 2.0}]
utl::info FLW 941 [format "engine pairs at x %.2f and %.2f um, spine at y %.2f um, split at x %.2f um" \
  $west_x $east_x $spine_y $split_x]

# ------------------------------------------------------------------------------
# Trunk to the split
# ------------------------------------------------------------------------------
# Stages of at most CLOCK_TRUNK_STEP um, evenly spaced, the first at the port.
set port_x [expr {[[[$block findBTerm clk] getBBox] xMax] / double($dbu)}]
set step   $::env(CLOCK_TRUNK_STEP)
set stages [expr {int(ceil(($split_x - $port_x) / $step))}]
set spacing [expr {($split_x - $port_x) / $stages}]

foreach iterm [concat $engine_pins $register_pins] {
  $iterm disconnect
}
set net $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set x [expr {$port_x + 1.0 + $stage * $spacing}]
  set net [trunk_buffer clk_trunk_$stage $net $x $spine_y]
}
set trunk_end $net
set split [trunk_buffer clk_split $net $split_x $spine_y]

# ------------------------------------------------------------------------------
# Branches to the pairs
# ------------------------------------------------------------------------------
# Each branch has the same cells at the same spacing, mirrored about the split.
set branch_stages [expr {int(ceil(abs($split_x - $west_x) / $step))}]
set branch_spacing [expr {($split_x - $west_x) / $branch_stages}]
foreach side {west east} sign {-1 1} {
  set net $split
  for {set stage 1} {$stage < $branch_stages} {incr stage} {
    set x [expr {$split_x + $sign * $stage * $branch_spacing}]
    set net [trunk_buffer clk_${side}_$stage $net $x $spine_y]
  }
  set x [expr {$split_x + $sign * $branch_stages * $branch_spacing}]
  set tap($side) [trunk_buffer clk_${side}_pair $net $x $spine_y]
}
foreach iterm $engine_pins {
  lassign [$iterm getAvgXY] found x y
  if {$x / double($dbu) < $split_x} {
    $iterm connect $tap(west)
  } else {
    $iterm connect $tap(east)
  }
}

# ------------------------------------------------------------------------------
# Root of the register tree
# ------------------------------------------------------------------------------
# The root is fed ahead of the split, a stage earlier than the branches, so
# that clock_balance.tcl has delay to add rather than to take away.
set top_root [odb::dbInst_create $block $trunk_cell clk_top_root]
set top_net  [odb::dbNet_create $block clk_top]
$top_net setSigType CLOCK
[signal_pin $top_root 0] connect $trunk_end
[signal_pin $top_root 1] connect $top_net
$top_root setLocation [expr {round($split_x * $dbu)}] [expr {round(($spine_y + 1.08) * $dbu)}]
$top_root setPlacementStatus PLACED
foreach iterm $register_pins {
  $iterm connect $top_net
}
utl::info FLW 942 "[llength $register_pins] register clock pins on clk_top"

# ------------------------------------------------------------------------------
# Gated nets
# ------------------------------------------------------------------------------
# The tree builder builds a net behind a clock gate only if it is named, so
# the output net of each of the top's gates joins the nets that it builds.
#
# The placer leaves out the gated nets, so each gate stood where its CLK pin
# on the trunk's net pulled it, in the spine 180 um from its registers at the
# west end, and the top's registers came 146 ps late (top run R22). Each gate
# moves to the centre of its registers before the tree is built.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  lappend gated_nets [$gated getName]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
    $inst setPlacementStatus PLACED
  }
}
if {[llength $gated_nets] > 0} {
  detailed_placement
}
if {[llength $gated_nets] > 0} {
  if {![regsub {\-clk_nets \{([^\}]*)\}} $::env(CTS_ARGS) "-clk_nets {\\1 $gated_nets}" cts_args]} {
    utl::error FLW 944 "CTS_ARGS names no -clk_nets list for the gated nets"
  }
  set ::env(CTS_ARGS) $cts_args
}
utl::info FLW 945 "[llength $gated_nets] gated clock nets for the tree builder"

# The trunk is kept as built, and the tree builder builds only the nets that
# the make include names.
foreach inst $::clock_trunk_cells {
  $inst setDoNotTouch 1
  [[signal_pin $inst 1] getNet] setDoNotTouch 1
}
$clock_net setDoNotTouch 1

# ------------------------------------------------------------------------------
# Trunk wires
# ------------------------------------------------------------------------------
# Double spacing. Double width as well made the routed trunk 17 ps slower
# (top run R6). The branches' wires are routed to equal length where the
# layout tool's own settings ask it, since the pairs' pins spread over 21.6 ps
# once routed (top run R5).
create_ndr -name clock_trunk -spacing *2
set ::clock_trunk_nets [list [$clock_net getName]]
foreach inst $::clock_trunk_cells {
  lappend ::clock_trunk_nets [[[signal_pin $inst 1] getNet] getName]
}
foreach name $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
set ::clock_branch_pairs {}
for {set stage 1} {$stage < $branch_stages} {incr stage} {
  lappend ::clock_branch_pairs [list clk_west_${stage}_net clk_east_${stage}_net]
}
lappend ::clock_branch_pairs [list clk_west_pair_net clk_east_pair_net]
if {[info exists ::env(TRUNK_ROUTING_TCL)]} {
  source $::env(TRUNK_ROUTING_TCL)
}
utl::info FLW 943 "[llength $::clock_trunk_cells] trunk buffers, $stages to the split and $branch_stages on each branch"
detailed_placement
