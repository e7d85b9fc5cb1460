foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 0.04 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
