# ==============================================================================
# pdn.tcl : engine power grid, ending in M6 supply pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------
# M6 straps run east-west across the whole engine and are its supply pins, which
# the top joins with M7 straps. The M5 straps stand every 1.44 um: at 2.88 um
# the drop at the SLVT clock leaf buffers read 0.55% (VDD) and 0.56% (VSS)
# against the engine's 0.5% share (sign-off run S6), most of it along the
# thin M1 and M2 rails to the nearest M5 strap.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 1.44 -offset 0.72
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro. The core grid's M5 straps
# pass over the SRAMs and take them down to M4.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $srams [$master getName]] < 0} {
    lappend srams [$master getName]
  }
}

define_pdn_grid -name sram -macro -cells $srams -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
