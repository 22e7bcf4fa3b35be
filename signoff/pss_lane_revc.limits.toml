# Potenza-PSS lane partition, revision C: revision B's limits, with the lane's standard-cell power at least 10% below revision B1's
kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the lane's estimate of 22,000

[limits]
ir_drop_pct = 0.5                  # the lane's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_128x64 = 2.0 }   # each segment bank

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888                 # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0                   # 50 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "bench_cycles_per_offset"
max = 6.0                          # the released rate

[[goal]]
figure = "die_area_um2"
max = 10550                        # the outline that 54% starting utilization gives the lane

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 8.20                         # standard cells on the workload at TT: revision B1's 9.14 mW less 10%
