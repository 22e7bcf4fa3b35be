include = ["signoff/pss_top.limits.toml", "flow/bumps.toml"]
design = "design.json"

[files]
synth = "build/pss_top/1_synth.v"
def = "build/pss_top/3_3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/pss_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pss_top_shift.sdc"]

[[macro]]
name = "pss_lane"
lef = "build/pss_top/lane/pss_lane.lef"
lib = { slow = "build/pss_top/lane/pss_lane_slow.lib", typical = "build/pss_top/lane/pss_lane_typical.lib", fast = "build/pss_top/lane/pss_lane_fast.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

# the sample memory's and the candidate consumer's registers about 20 um from the edge
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports are timed in shift only; each level's chain 7 runs on ring_clk
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the functional budgets hold in shift as well
[[timing.port]]
name = ["s_valid", "s_ready", "s_data*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["c_valid", "c_ready", "c_data*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ring_i*", "ring_o*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[power]
mode = "func"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location after placement"
