# ==============================================================================
# pre_cts.tcl : clock wire values, SRAM clock pins off the net
# ==============================================================================
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off here and hung on the
# register tree by post_cts.tcl.

# Clock wires are estimated on M5, where the tree is routed; the platform's
# value is that of the thin lower layers.
set_wire_rc -clock -layer M5

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::sram_clock_pins [list $iterm [$net getName]]
  $iterm disconnect
}
utl::info FLW 930 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"
