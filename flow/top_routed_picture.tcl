set build $::env(FLOW_BUILD)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $build/6_final.def

# both supply nets go, since the M8 and M9 straps would hide the spine's wiring
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/reports/$::env(FLOW_LEVEL)_routed.png
