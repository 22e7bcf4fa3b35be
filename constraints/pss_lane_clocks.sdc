create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clk and ring_clk come from unrelated sources. Paths between them stay timed (-allow_paths)
# so that the delay bounds below hold on every crossing.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks ring_clk]

# every crossing ends in a pss_sync first stage, or in a register that loads held data only
# after its synchronized request, so one clk period bounds it and it has no hold relation
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
