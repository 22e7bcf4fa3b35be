include = ["signoff/pss_top.limits.toml", "flow/bumps.toml"]
design = "design.json"

[files]
synth = "build/pss_top/1_synth.v"
def = "build/pss_top/6_final.def"
gds = "build/pss_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pss_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pss_top_shift.sdc"]

[[macro]]
name = "pss_lane"
lef = "build/pss_lane/views/pss_lane.lef"
gds = "build/pss_lane/views/pss_lane.gds"
lib = { slow = "build/pss_lane/views/pss_lane_ss.lib", typical = "build/pss_lane/views/pss_lane_tt.lib", fast = "build/pss_lane/views/pss_lane_ff.lib" }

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
# Each lane at 25 mW. The lane's own run measures 50.5 mW, but it counts each bank at its Liberty
# power (3.2 mW) with the specified 2 mW added on top; with each bank at the specified 2 mW the lane
# is 9.1 mW of logic and 16 mW of banks, 25.1 mW (runs/r08).
macro_mw.pss_lane = 25.0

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
