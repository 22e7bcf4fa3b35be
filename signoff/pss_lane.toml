include = "signoff/pss_lane.limits.toml"
design = "designs/pss_lane.json"

[files]
synth = "build/pss_lane/1_synth.v"
def = "build/pss_lane/3_4_spares.def"

[[mode]]
name = "func"
sdc = ["constraints/pss_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pss_lane_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

# lane port budgets: 55% of the period lies outside the lane on both sides
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location after placement"
