# Picture of a layout from its DEF, drawn offscreen. IMAGE_RESOLUTION is in um
# a pixel (0.05 if unset); IMAGE_NO_SUPPLY = 1 leaves the supply nets out, so
# that the cells show.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.05}]
set options {}
if {[info exists ::env(IMAGE_NO_SUPPLY)] && $::env(IMAGE_NO_SUPPLY)} {
  set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
