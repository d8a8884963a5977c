# ==============================================================================
# clock_balance.tcl : top registers delayed to the engines' latency
# ==============================================================================
# The top's registers are aimed CLOCK_TOP_LATENCY after the engines' clock
# pins at the slow corner, as the engines' own registers are. Buffers go in
# ahead of clk_top_root, one at a time, while each brings the top's registers
# nearer that arrival. Then the common steps after the tree follow.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set top_latency $::env(CLOCK_TOP_LATENCY)

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Mean rising arrival at the slow corner over pins (hierarchical names)
proc slow_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      utl::error FLW 950 "no clk arrival at $pin"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  return [expr {$sum / $count}]
}

# ------------------------------------------------------------------------------
# Arrivals after the tree
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set engine_pins {}
foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
  lappend engine_pins $name/clk
}
set root [$block findInst clk_top_root]
set root_pin clk_top_root/[[[signal_pin $root 1] getMTerm] getName]
set leaf_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set name [get_full_name $pin]
  if {![string match u_engine* $name]} {
    lappend leaf_pins $name
  }
}

set engine_arrival [slow_arrival $engine_pins]
set top_arrival    [slow_arrival $leaf_pins]
set tree_latency   [expr {$top_arrival - [slow_arrival [list $root_pin]]}]
set target         [expr {$engine_arrival + $top_latency}]
utl::info FLW 951 [format "engine pins %.1f ps, target %.1f ps, top registers %.1f ps (%d), tree below clk_top %.1f ps" \
  $engine_arrival $target $top_arrival [llength $leaf_pins] $tree_latency]

# ------------------------------------------------------------------------------
# Delay ahead of clk_top_root
# ------------------------------------------------------------------------------
# A chain of n buffers goes in ahead of the root, the first k of them in the
# faster flavour (CLOCK_DELAY_FAST_CELL). One buffer is a step of about 35 ps,
# too coarse for the 12 ps that the top's spread leaves in the window, and
# each faster buffer takes 11 to 17 ps off (placement of top run R11). The
# shortest chain that ends late and one buffer less are timed with every k,
# and the chain that ends nearest the target is kept.
set ::balance(fast)  [[ord::get_db] findMaster $::env(CLOCK_DELAY_FAST_CELL)]
set ::balance(slow)  $delay_master
set ::balance(root)  $root
set ::balance(pin)   $root_pin
set ::balance(tree)  $tree_latency
lassign [$root getLocation] ::balance(x) ::balance(y)

# Hooks are sourced inside a procedure, so these procedures share ::balance.
proc add_delay {index} {
  set block  [ord::get_db_block]
  set input  [signal_pin $::balance(root) 0]
  set feed   [$input getNet]
  $feed setDoNotTouch 0
  set buffer [odb::dbInst_create $block $::balance(slow) clk_delay_$index]
  set net    [odb::dbNet_create $block clk_delay_${index}_net]
  $net setSigType CLOCK
  $input disconnect
  [signal_pin $buffer 0] connect $feed
  [signal_pin $buffer 1] connect $net
  $input connect $net
  $feed setDoNotTouch 1
  $buffer setLocation $::balance(x) [expr {$::balance(y) + round(($index + 1) * 0.27 * [$block getDefUnits])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Takes out the buffer next to the root
proc remove_delay {buffer} {
  set input [signal_pin $::balance(root) 0]
  set net   [$input getNet]
  set feed  [[signal_pin $buffer 0] getNet]
  $feed setDoNotTouch 0
  $net setDoNotTouch 0
  $input disconnect
  [signal_pin $buffer 0] disconnect
  $input connect $feed
  $feed setDoNotTouch 1
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

proc chain_arrival {chain fast} {
  set index 0
  foreach buffer $chain {
    $buffer swapMaster [expr {$index < $fast ? $::balance(fast) : $::balance(slow)}]
    incr index
  }
  estimate_parasitics -placement
  return [expr {[slow_arrival [list $::balance(pin)]] + $::balance(tree)}]
}

# Shortest chain of slow buffers that ends late
set chain {}
set arrival $top_arrival
while {$arrival < $target} {
  if {[llength $chain] >= $::env(CLOCK_DELAY_MAX)} {
    utl::error FLW 952 "top registers still [format %.1f [expr {$target - $arrival}]] ps early after [llength $chain] buffers"
  }
  lappend chain [add_delay [llength $chain]]
  set arrival [chain_arrival $chain 0]
}

# That chain and one buffer shorter, with each number of fast buffers
set best [list [expr {abs($target - $top_arrival)}] 0 0]
set length [llength $chain]
while {$length >= 0 && $length >= [llength $chain] - 1} {
  for {set fast 0} {$fast <= $length} {incr fast} {
    set arrival [chain_arrival [lrange $chain 0 [expr {$length - 1}]] $fast]
    utl::info FLW 955 [format "%d delay buffers, %d fast: top registers at %.1f ps" $length $fast $arrival]
    if {abs($target - $arrival) < [lindex $best 0]} {
      set best [list [expr {abs($target - $arrival)}] $length $fast]
    }
  }
  if {$length > 0} {
    remove_delay [lindex $chain end]
    set chain [lrange $chain 0 end-1]
  }
  incr length -1
}

# The chosen chain rebuilt
lassign $best gap length fast
while {[llength $chain] < $length} {
  lappend chain [add_delay [llength $chain]]
}
set top_arrival [chain_arrival $chain $fast]
foreach buffer $chain {
  $buffer setDoNotTouch 1
  [[signal_pin $buffer 1] getNet] setDoNotTouch 1
}
utl::info FLW 953 [format "%d delay buffers (%d fast), top registers at %.1f ps against %.1f ps" \
  [llength $chain] $fast $top_arrival $target]
if {abs($target - $top_arrival) > $::env(CLOCK_BALANCE_TOLERANCE)} {
  utl::warn FLW 954 [format "top registers %.1f ps from the target" [expr {$top_arrival - $target}]]
}
detailed_placement

source [file join [file dirname [info script]] .. common post_cts.tcl]
