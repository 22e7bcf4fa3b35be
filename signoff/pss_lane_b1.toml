# Revision B1 of the lane: a metal-only change on revision B's routed lane (lane mute, VERSION
# 0x0102), made from the spare cells by make's ECO stage. Its limits are revision B's.
include = ["signoff/pss_lane_revb.limits.toml", "flow/power_stubs.toml"]
design = "build/b1/src/designs/pss_lane.json"

[files]
synth = "build/pss_lane_b1/1_synth.v"
def = "build/pss_lane_b1/6_final.def"
gds = "build/pss_lane_b1/views/pss_lane.gds"

# Base layers (every cell and fill cell where it was), the clock tree, pins, pin order and
# outline are revision B's, so the change needs new metal and vias only.
[frozen]
start = "build/pss_lane_revb/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]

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

# clock domain crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_ack_q", "u_regs.cfg_in_sync_q", "u_regs.cfg_req_q", "u_regs.status_ack_q", "u_regs.status_req_q"]
reason = "request, acknowledge and reset-state flags of the configuration and status handshakes, each through its own pss_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n_q"]
reason = "the registered clk reset reaches the ring_clk side only through u_regs.u_sync_clk_reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.shift_hold_q"]
to = ["u_regs.shift_pend_q"]
reason = "held configuration, taken on the clk side only after the synchronized request from u_regs.u_sync_cfg_req"

# mute's held copy on ring_clk, taken from the spares, into its pending copy on clk
[[crossing]]
scheme = "qualified"
from = ["spare_c4_flop3"]
to = ["spare_c3_flop0"]
reason = "mute's held copy, loaded only when a transfer starts, is taken on the clk side only on the synchronized request from u_regs.u_sync_cfg_req, as u_regs.shift_hold_q is; both registers are spare flops that revision B1 took into function"
