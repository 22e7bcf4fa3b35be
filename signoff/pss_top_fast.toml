# The 1.25 GHz grade of the top: the spine laid out from scratch at 0.800 ns around the fast
# lane's views in all eight places, on the released outline and pins.
include = ["signoff/pss_top_fast.limits.toml", "flow/bumps.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/pss_top_fast/1_synth.v"
def = "build/pss_top_fast/6_final.def"
gds = "build/pss_top_fast/6_final.gds"

# The chip's floorplan takes either grade unchanged: ports, pins, their order and the outline are
# those of the released top. Placement, clock tree and cells are the grade's own.
[frozen]
start = "build/pss_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/fast/pss_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/pss_top_shift.sdc"]

[[macro]]
name = "pss_lane"
lef = "build/pss_lane_fast/views/pss_lane.lef"
gds = "build/pss_lane_fast/views/pss_lane.gds"
lib = { slow = "build/pss_lane_fast/views/pss_lane_ss.lib", typical = "build/pss_lane_fast/views/pss_lane_tt.lib", fast = "build/pss_lane_fast/views/pss_lane_ff.lib" }
report = "build/signoff/pss_lane_fast/report.json"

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
workload = "test=workload +period_ns=0.8"
# Each lane at 28 mW: the fast lane's own power run (runs/r12) measures 10.2 mW of logic beside its
# eight banks, and the banks count 2.22 mW each at this clock (2 mW at 1.125 GHz, scaled), so
# 10.2 + 8 x 2.22 = 27.95 mW. The lane's own figure (56.0 mW) counts each bank at its Liberty
# power (3.5 mW) with the 2.22 mW of its locked limits added on top.
macro_mw.pss_lane = 28.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location after placement"

# clock domain crossings of the spine; the lanes check their own
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rstgen.u_clk_reset_sync.sync_q"]
reason = "asynchronous reset port, two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_rstgen.u_ring_reset_sync.sync_q"]
reason = "asynchronous reset port, two-stage synchronizer on ring_clk"

[[crossing]]
scheme = "reset"
from = ["u_rstgen.clk_dist_q", "u_rstgen.ring_dist_q"]
reason = "each domain's distributed reset, synchronized into the other domain so that a crossing knows when its far side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.busy_q", "u_ring_spine.cfg_ready_q", "u_ring_spine.launch_req_q", "u_ring_spine.status_req_q", "u_ring_spine.status_seen_q", "u_ring_spine.taken_q"]
reason = "single flags, each held until the far side acknowledges it, into two-stage synchronizers"

# STATUS busy: started, from the first beat to the end of the drain, read by node 0
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.started_q"]
reason = "a level held from the first beat to the end of the drain, into a two-stage synchronizer (u_ring_spine.u_started_sync) that node 0 reads as STATUS busy"

[[crossing]]
scheme = "qualified"
from = ["u_ring_spine.launch_len_q"]
to = ["u_ingress.beats_left_q", "u_ingress.last_offset_q"]
reason = "search length held while the launch request crosses, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_spine.status_data_q"]
to = ["u_ring_spine.done_seen_q", "u_ring_spine.drain_seen_q"]
reason = "status bits held while the status request crosses, taken on the synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "the lanes' scan inputs reach only SI pins, which scan_en = 0 deselects in func, and the shift mode times them on the shift clock"
