# the lane's functional constraints with a 40 ps limit on clock-path transitions, which the
# tree's buffers and bank clock pins exceed at SS
source [file join [file dirname [info script]] .. .. constraints pss_lane_func.sdc]
set_max_transition -clock_path 40 [all_clocks]
