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
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16  -pitch 2.916 -offset 2.015
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.2   -pitch 6.4  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.2   -pitch 6.48 -offset 0.443

# The drop check draws each engine's current in along the engine's centre
# line, so the straps nearest that line carry most of it. The M7 and M9
# pitches divide the 349.92 um between the two engine columns (120 and 54
# pitches), so all four engines meet the same straps, and the offsets put
# each rail's M7 strap 0.352 um and its M9 strap 1.6 um to either side of
# the centre line. Straps of 2.0 um, the widest that M8 and M9 allow, give
# each rail 31% of both layers (Specification 7.3). M7 joins the engines' M6
# pins and takes 37% of M7. Wide straps need 1.0 um to their neighbours
# over long runs, and via spacing above M6 needs wider cut pitches than
# pdngen's own.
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
