foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The late change's cells highlighted over the held lane, with signal wires, supplies and fill
# hidden, so that the compare group in the channel and the gates at the patch points show.
select -type Inst -name eco_* -highlight 0
save_image -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(LAYOUT_PNG)
