# Picture of the top from its DEF, drawn offscreen without the supply nets.
# At 0.2 um a pixel the standard cells still show.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
