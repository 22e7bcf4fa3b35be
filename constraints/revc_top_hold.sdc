# Revision C's top, read by the layout's repair steps alone, never by sign-off. Timed flat at FF,
# C's lanes put the spine's capture registers of the lane results and its sample, candidate and
# ring port registers up to 16 ps nearer hold than the top's views show. The flow's hold
# uncertainty at these registers is raised from 8 to 30 ps, so repair leaves them that much more
# margin. The registers behind c_ready and s_valid that no data register stands in front of (the
# drain's last and done flags, the sample port's ready and wait count) missed hold timed flat by
# up to 5.8 ps without it (run r25).
set_clock_uncertainty -hold 30 [get_pins -quiet {u_collect*capture_q*/CLK}]
set_clock_uncertainty -hold 30 [get_pins -quiet {u_ring_spine.in_q*/CLK}]
set_clock_uncertainty -hold 30 [get_pins -quiet {u_ingress.data_q*/CLK u_ingress.valid_q*/CLK}]
set_clock_uncertainty -hold 30 [get_pins -quiet {u_egress.done_q*/CLK u_egress.out_last_q*/CLK u_ingress.wait_q*/CLK u_ingress.ready_q*/CLK}]
