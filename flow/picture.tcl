# ==============================================================================
# picture.tcl : image of a placed or routed DEF
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
# The supply straps would hide the cells.
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
