# Revision C of the lane: revision B1's function as RTL with clock gates that stop a muted or idle
# lane, synthesized and laid out from scratch at 1.125 GHz on revision B's outline and pins, with
# spare cells for a metal-only change. The only supply feeds are the top's M7 stubs on the M6 straps.
include = ["signoff/pss_lane_revc.limits.toml", "flow/power_stubs.toml"]
design = "build/c/src/designs/pss_lane.json"

[files]
synth = "build/pss_lane_revc/1_synth.v"
def = "build/pss_lane_revc/6_final.def"
gds = "build/pss_lane_revc/views/pss_lane.gds"

# The chip's floorplan takes revision C unchanged: the ports, their pins and order and the outline
# are revision B's. Placement, clock tree and cells are revision C's own.
[frozen]
start = "build/pss_lane_revb/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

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

[[crossing]]
scheme = "qualified"
from = ["u_regs.mute_hold_q"]
to = ["u_regs.mute_pend_q"]
reason = "held mute bit, loaded only when a transfer starts, taken on the clk side only after the synchronized request from u_regs.u_sync_cfg_req, as u_regs.shift_hold_q is"
