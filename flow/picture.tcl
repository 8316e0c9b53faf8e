# ----------------------------------------------------------------------------
# picture.tcl : layout picture of a DEF
# ----------------------------------------------------------------------------
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps cover the die at a 6 um pitch on M8 and M9, so the
# supply nets are left out to show the floorplan beneath.
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_PNG)
