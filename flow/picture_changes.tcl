# ==============================================================================
# picture_changes.tcl : layout area with an ECO's cells highlighted
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells that the ECO placed or resized
set changes [open $::env(PICTURE_CHANGES)]
while {[gets $changes line] >= 0} {
  if {[lindex $line 0] in {placed resized}} {
    gui::highlight_inst [lindex $line 1] 1
  }
}
close $changes

# Wires and fillers would hide the cells.
save_image -area $::env(PICTURE_AREA) -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_PNG)
