# Potenza-PSS top level (spine and eight lanes), revision C: revision B's limits, with the power recovered in the lanes and the spine
kind = "block"
kit = "asap7"
cells = 30000                      # ceiling: twice the spine's estimate of 15,000

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = ["s_valid", "s_ready", "s_data*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["c_valid", "c_ready", "c_data*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ring_i*", "ring_o*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[goal]]
figure = "bench_cycles_per_offset"
max = 6.0                          # the released rate

[[goal]]
figure = "die_area_um2"
max = 108700                       # eight lanes, channels of at most 12 um and the spine, at 2.5:1

[[goal]]
figure = "power_mw"
max = 197.4                        # eight lanes of at most 8.2 + 8 x 2 mW, and the spine

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 3.73                         # the spine's standard cells: at most revision B1's
