set build $::env(FLOW_BUILD)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $build/6_final.def

# supply nets hidden, so that the signal routing and the bank columns show
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/reports/$::env(FLOW_LEVEL)_routed.png
