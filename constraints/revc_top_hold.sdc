# Revision C's top, read by the layout's repair steps alone, never by sign-off. Timed flat at FF,
# C's lanes put the spine's capture registers of the lane results and its sample and ring port
# registers up to 16 ps nearer hold than the top's views show. The flow's hold uncertainty at these
# registers is raised from 8 to 30 ps, so repair leaves them that much more margin.
set_clock_uncertainty -hold 30 [get_pins -quiet {u_collect*capture_q*/CLK}]
set_clock_uncertainty -hold 30 [get_pins -quiet {u_ring_spine.in_q*/CLK}]
set_clock_uncertainty -hold 30 [get_pins -quiet {u_ingress.data_q*/CLK u_ingress.valid_q*/CLK}]
