foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Supply nets hidden, so the placement shows between the lane outlines.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PNG)
