# Picture of a layout from its DEF, without the supply grid and the taps

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells narrower than a pixel are not drawn, so a large die gets a wider
# picture, at 6 pixels a micron at least
set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set width [expr {max(1000, round(6 * $die_width))}]

save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_PNG)
