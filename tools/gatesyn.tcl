# ==============================================================================
# gatesyn.tcl : synthesis of one level with gatesyn
# ==============================================================================
# Usage: gatesyn tools/gatesyn.tcl LEVEL OUT_DIR [THREADS [EFFORT [LANES]]]
# LEVEL is kribi_engine or kribi. The engine stays a black box in the top,
# without its timing view, so that the top's netlist does not depend on
# whether the engine's views were built before it.

lassign $argv level out_dir threads effort lanes
if {$threads eq ""} {
  set threads 4
}
if {$effort eq ""} {
  set effort 2
}
if {$level ni {kribi_engine kribi}} {
  error "level must be kribi_engine or kribi, not '$level'"
}
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ------------------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------------------
# Standard cells first, since the first file sets the units; macros last.
foreach vt {L R SL} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}

set srams {fakeram_256x64 fakeram7_256x32 fakeram7_256x34}
foreach sram $srams {
  read_liberty $lib_dir/$sram.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $srams {
  read_lef $platform/lef/$sram.lef
}

# Stock bars, scan flops and clock gates, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The clock gate wrapper instantiates this gate. No gate is inferred, since
# synthesis runs without --clock-gating.
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# One module a file, named as the module, so the library folder finds the rest.
# Packages are read first, the project package ahead of the others.
set packages [lsort [glob rtl/*_pkg.sv]]
set packages [linsert [lsearch -all -inline -not -exact $packages rtl/kribi_pkg.sv] 0 rtl/kribi_pkg.sv]
if {$lanes ne ""} {
  read_rtl -define KRIBI_LANES=$lanes
}
read_rtl -top $level -library_dir rtl {*}$packages rtl/$level.sv
if {$level eq "kribi"} {
  read_rtl -blackbox kribi_engine
}

# ------------------------------------------------------------------------------
# Registers and hierarchy
# ------------------------------------------------------------------------------
# Registers are kept as written, so that the register check of sign-off and
# the equivalence check pair them by name. Registers keep their polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set_thread_count $threads

# ------------------------------------------------------------------------------
# Constraints and synthesis
# ------------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc
synthesize -effort $effort

# ------------------------------------------------------------------------------
# Netlist and reports
# ------------------------------------------------------------------------------
write_netlist $out_dir/synth.v
report_cell_usage         > $out_dir/synth_cells.rpt
report_cell_usage -flat   > $out_dir/synth_cells_flat.rpt
report_design_area        > $out_dir/synth_area.rpt
report_checks -path_count 5 -digits 1 > $out_dir/synth_timing.rpt
report_wns -digits 1      > $out_dir/synth_wns.rpt
report_tns -digits 1      > $out_dir/synth_tns.rpt
report_results            > $out_dir/synth_results.rpt
