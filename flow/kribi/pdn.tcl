# ==============================================================================
# pdn.tcl : top power grid, M7 to the engines, M8 and M9 mesh
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Top grid
# ------------------------------------------------------------------------------
# Rails and M5/M6 straps feed the top's own cells. M7 straps run north-south
# over the engines, and the M8 and M9 mesh above them carries the supply along
# the strip to the bumps.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.88 -offset 1.44
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08

# Each rail's M7 and M9 strap stands beside the west pair's centre line, half
# the rail separation away, since the drop check feeds the engine's current
# in along that line. The pitches divide the spacing of the pair centre lines
# (outline.py), so all four engines meet the same straps (Specification 7.3).
# Wide straps need 1.0 um to their neighbours over long runs, and via spacing
# above M6 needs wider cut pitches than pdngen's own.
proc strap_offset {layer} {
  set block  [ord::get_db_block]
  set core_x [expr {[[$block getCoreArea] xMin] / double([$block getDefUnits])}]
  set pitch  $::env(TOP_${layer}_PITCH)
  set half   [expr {($::env(TOP_${layer}_WIDTH) + $::env(TOP_${layer}_SPACING)) / 2.0}]
  set offset [expr {fmod($::env(TOP_WEST_CENTRE) - $half - $core_x, $pitch)}]
  return [format %.3f [expr {$offset < 0 ? $offset + $pitch : $offset}]]
}

foreach layer {M7 M8 M9} {
  set offset [expr {$layer eq "M8" ? $::env(TOP_M8_OFFSET) : [strap_offset $layer]}]
  add_pdn_stripe -grid core -layer $layer -width $::env(TOP_${layer}_WIDTH) -spacing $::env(TOP_${layer}_SPACING) \
    -pitch $::env(TOP_${layer}_PITCH) -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Engines
# ------------------------------------------------------------------------------
# The engines' supply pins are their M6 straps, joined by the M7 straps above.
define_pdn_grid -name engines -macro -cells kribi_engine -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
