set clk_period 888.8
set ring_period 20000.0
source [file join [file dirname [info script]] pss_lane_clocks.sdc]

# scan_en has no case analysis here, so that the shift paths through the clock gates are timed
# and get hold repair. It is static in both modes, so it only has to reach every scan flop and
# clock gate within a clk period, not within the share of a port.
set scan_enable_share 0.0

source [file join [file dirname [info script]] pss_lane_ports.sdc]
