# Potenza-PSS top level (spine and eight lanes), 1.25 GHz speed grade: the specification's limits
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
period_ns = 0.800                  # 1.25 GHz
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

# the port budgets of the 1.125 GHz grade, in nanoseconds: the sample memory and the candidate
# consumer keep their timing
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
max = 6.0                          # the released 6 cycles: the grade searches faster, never slower

[[goal]]
figure = "die_area_um2"
max = 108700                       # the 1.125 GHz top's outline: the grade drops into the same floorplan
