set build $::env(FLOW_BUILD)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $build/$::env(FLOW_PLACED_STAGE).def

# one display option a call: the power straps go, the ground straps stay as a scale
save_image -width 700 -display_option {Nets/Power false} $build/reports/$::env(FLOW_LEVEL)_placed.png
