# ==============================================================================
# floorplan.tcl : engine SRAM and pin placement
# ==============================================================================
# Sourced after the core rows and tracks exist, inside a procedure of the flow,
# so shared values are global. SRAMs and pins are found by name and placed
# fixed, so the macro and pin placers leave them alone.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Snap to the grid that M3, M4 and M5 tracks share, so SRAM and port pins
# stand on tracks in every engine placement.
proc snap {value {grid 0.144}} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value {grid 0.144}} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value {grid 0.144}} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

set core_left   [microns [$core xMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
set die_width   [microns [$die xMax]]
set die_height  [microns [$die yMax]]

# Outline on the grid of engine origins and of whole rows
proc off_grid {value grid} {
  return [expr {abs($value / $grid - round($value / $grid)) > 1e-6}]
}
if {[off_grid $die_width 0.144]} {
  utl::error FLW 904 "engine width $die_width um is not a multiple of 0.144 um"
}
set row_span [expr {$core_top - [microns [$core yMin]]}]
if {[off_grid $row_span 0.27]} {
  utl::error FLW 905 "engine core height $row_span um is not a whole number of 0.27 um rows"
}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
# Every pin of a fakeram is on its west edge. A pair stands as MY then R0, so
# both pin edges face one shared channel. Backs of pairs abut.
set ::channel 11.952

# The row of SRAMs hangs from the north edge of the core. Its bottom lies on a
# multiple of 2.16 um, so rows (0.27) and M4 tracks (0.048) line up with the pins.
set sram_height 42.0
set ::sram_y [expr {floor(($core_top - $sram_height) / 2.16) * 2.16}]

proc find_sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "SRAM pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc sram_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc place_sram {inst x orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $::sram_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Places a list of {west east} pairs from x onwards; returns the east end.
proc place_pairs {x pairs} {
  set end $x
  foreach pair $pairs {
    lassign $pair west east
    set west [find_sram $west]
    set east [find_sram $east]
    set x [snap_up $end]
    place_sram $west $x MY
    set x [snap_down [expr {$x + [sram_width $west] + $::channel}]]
    place_sram $east $x R0
    set end [expr {$x + [sram_width $east]}]
  }
  return $end
}

proc group_width {pairs} {
  set width 0.0
  foreach pair $pairs {
    foreach pattern $pair {
      set width [expr {$width + [sram_width [find_sram $pattern]]}]
    }
    set width [expr {$width + $::channel}]
  }
  return $width
}

# Input buffer at the west end, one pair a slot
set input_pairs {
  {*u_inbuf*u_in_wide0*  *u_inbuf*u_in_narrow0*}
  {*u_inbuf*u_in_wide1*  *u_inbuf*u_in_narrow1*}
  {*u_inbuf*u_in_wide2*  *u_inbuf*u_in_narrow2*}
}
place_pairs [snap $core_left] $input_pairs

# Coefficient memories in the middle, beside the Sherman-Morrison unit. P and
# W form a pair and G faces its own channel east of them.
set coefficient_pairs {
  {*u_p_ram*  *u_w_ram*}
}
set g_ram [find_sram *u_g_ram*]
set middle_width [expr {[group_width $coefficient_pairs] + $::channel + [sram_width $g_ram]}]
set x [snap [expr {($core_left + $core_right - $middle_width) / 2.0}]]
set x [place_pairs $x $coefficient_pairs]
place_sram $g_ram [snap_down [expr {$x + $::channel}]] R0

# Output buffer at the east end
set output_pairs {
  {*u_outbuf*u_out_wide0*  *u_outbuf*u_out_narrow0*}
  {*u_outbuf*u_out_wide1*  *u_outbuf*u_out_narrow1*}
}
# Snapping may widen each pair by up to two grid steps.
set slack [expr {2 * 0.144 * [llength $output_pairs]}]
set x [expr {floor(($core_right - [group_width $output_pairs] - $slack) / 0.144) * 0.144}]
place_pairs $x $output_pairs

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    utl::error FLW 902 "SRAM [$inst getName] was not placed"
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Every pin is on the south edge, which faces the spine in the top. Inputs take
# the west part, outputs the east part and the clock the centre. Neighbours
# alternate between M3 and M5.
set ::pin_pitch 0.576

proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[(\d+)\]$} $name -> index
        if {![info exists index]} {
          set index 0
        }
        lappend bits [list $index $name]
        unset index
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

proc place_pin_row {names x} {
  set layers {M3 M5}
  set count 0
  foreach name $names {
    set layer [lindex $layers [expr {$count % 2}]]
    place_pin -pin_name $name -layer $layer -location [list [snap $x 0.048] 0] -force_to_die_boundary
    set x [expr {$x + $::pin_pitch}]
    incr count
  }
  return $x
}

set input_pins [port_bits {
  rst_n in_valid in_start in_quiet in_data*
  cfg_lambda* cfg_mu* cfg_qam* cfg_lms_en cfg_g_wr cfg_g_addr* cfg_g_data*
  scan_en scan_in*
}]
set output_pins [port_bits {
  out_pop out_valid out_data*
  sts_* scan_out*
}]

set edge_margin 12.0
place_pin_row $input_pins $edge_margin
place_pin -pin_name clk -layer M5 -location [list [snap [expr {$die_width / 2.0}] 0.048] 0] -force_to_die_boundary
set output_width [expr {[llength $output_pins] * $::pin_pitch}]
place_pin_row $output_pins [expr {$die_width - $edge_margin - $output_width}]

set placed [expr {[llength $input_pins] + [llength $output_pins] + 1}]
set ports  [llength [$block getBTerms]]
if {$placed != $ports} {
  utl::error FLW 903 "$placed of $ports ports were placed"
}
