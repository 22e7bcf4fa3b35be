set build $::env(FLOW_BUILD)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $build/$::env(FLOW_PLACED_STAGE).def

# one display option a call; the supply straps go, since they hide the cells
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/reports/$::env(FLOW_LEVEL)_placed.png
