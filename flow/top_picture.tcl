set build $::env(FLOW_BUILD)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $build/$::env(FLOW_PLACED_STAGE).def

# both supply nets go, since the M8 and M9 straps would hide the spine; a cell shows only from
# about 2000 pixels across the die
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/reports/$::env(FLOW_LEVEL)_placed.png
