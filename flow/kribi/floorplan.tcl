# ==============================================================================
# floorplan.tcl : top engine and pin placement
# ==============================================================================
# Sourced after the core rows and tracks exist, inside a procedure of the flow,
# so shared values are global. Engines and pins are placed fixed.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# ------------------------------------------------------------------------------
# Engines
# ------------------------------------------------------------------------------
# The west end holds the input, gain, power, quiet sequencer and AHB logic, the
# east end the merge. Engine origins lie on the 0.144 um grid that M3, M4 and
# M5 tracks share, so the engine pins stand on the top's tracks. The widths
# come from config.mk, the channel from the engine's LEF (outline.py).
set west_end $::env(TOP_WEST_END)
set spine    $::env(TOP_SPINE)
set channel  $::env(TOP_CHANNEL)

set engine [[$block findInst u_engine0] getMaster]
set engine_width  [microns [$engine getWidth]]
set engine_height [microns [$engine getHeight]]

set south_y [microns [$core yMin]]
set north_y [expr {$south_y + $engine_height + $spine}]
set west_x  $west_end
set east_x  [expr {$west_x + $engine_width + $channel}]

# Engines 1 and 3 are mirrored about the spine, so all four face it with the
# same pin edge.
set engines [list \
  u_engine0 $west_x $north_y R0 \
  u_engine1 $west_x $south_y MX \
  u_engine2 $east_x $north_y R0 \
  u_engine3 $east_x $south_y MX]

foreach {name x y orientation} $engines {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

set ::spine_y [expr {$south_y + $engine_height + $spine / 2.0}]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Inputs, AHB, clock and reset enter on the west edge, outputs leave on the
# east edge. The stream buses and the clock are centred on the spine, and
# neighbours alternate between M4 and M6.
set ::pin_pitch 0.576

proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend bits [list $index $name]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Places names downwards so that the one at index centre lies on y.
proc place_pin_column {names x centre y} {
  set layers {M4 M6}
  set y [expr {$y + $centre * $::pin_pitch}]
  set count 0
  foreach name $names {
    set layer [lindex $layers [expr {$count % 2}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $::pin_pitch}]
    incr count
  }
}

set ahb_pins [port_bits {
  hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp
}]
set stream_pins [port_bits {in_valid in_start in_data*}]
set half [expr {[llength $stream_pins] / 2}]
set west_pins [concat $ahb_pins [lrange $stream_pins 0 $half-1] clk \
  [lrange $stream_pins $half end] [port_bits {rst_n scan_en scan_in*}]]
set clock_index [lsearch -exact $west_pins clk]
place_pin_column $west_pins 0 $clock_index $::spine_y

set east_pins [port_bits {out_valid out_start out_data* scan_out*}]
set die_right [microns [$die xMax]]
place_pin_column $east_pins $die_right [expr {[llength $east_pins] / 2}] $::spine_y

set placed [expr {[llength $west_pins] + [llength $east_pins]}]
set ports  [llength [$block getBTerms]]
if {$placed != $ports} {
  utl::error FLW 904 "$placed of $ports ports were placed"
}
