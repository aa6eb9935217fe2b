# Picture of a layout from its DEF, supply nets hidden

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
