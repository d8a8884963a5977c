# ==============================================================================
# picture.tcl : image of a placed or routed DEF
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
# The supply straps would hide the cells.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
