# ==============================================================================
# eqcheck_unit.tcl : one RTL unit synthesized for an equivalence check
# ==============================================================================
# Usage: gatesyn tools/eqcheck_unit.tcl UNIT RTL_DIR OUT_DIR [THREADS]

lassign $argv unit rtl_dir out_dir threads
if {$threads eq ""} {
  set threads 4
}
file mkdir $out_dir
file delete -force $out_dir/stages

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ------------------------------------------------------------------------------
# Libraries, slow corner, as the levels' synthesis reads them
# ------------------------------------------------------------------------------
foreach vt {L R SL} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach sram {fakeram_256x64 fakeram7_256x32 fakeram7_256x34} {
  read_liberty $lib_dir/$sram.lib
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ------------------------------------------------------------------------------
# Unit, flat, registers as written
# ------------------------------------------------------------------------------
read_rtl -top $unit -library_dir $rtl_dir $rtl_dir/kribi_pkg.sv $rtl_dir/$unit.sv
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# No clock is constrained, so the unit is built for area. The stages guide
# the checker from this netlist to the RTL that it was built from.
synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v
