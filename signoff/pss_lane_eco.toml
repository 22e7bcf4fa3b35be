# the late change on the frozen lane; the only supply feeds are the top's M7 stubs on the M6 straps
include = ["signoff/pss_lane.limits.toml", "flow/power_stubs.toml"]
design = "build/eco/src/designs/pss_lane.json"

[files]
synth = "build/pss_lane_eco/1_synth.v"
def = "build/pss_lane_eco/6_final.def"
gds = "build/pss_lane_eco/views/pss_lane.gds"

[frozen]
start = "build/pss_lane/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = """The cells below are the frozen lane's old saturation logic in front of the hold fields' \
changed bits (80 gates of synthesis, 125 rebuffer and 8 remap cells of timing repair). Once those \
inputs read the copied cones of the patched netlist they drive nothing, and the ECO removes them."""
except = [
  "_27870_", "_27871_", "_27872_", "_27873_", "_27874_", "_27875_", "_27876_", "_27877_",
  "_27878_", "_27879_", "_27880_", "_27882_", "_27883_", "_27892_", "_27894_", "_27895_",
  "_27896_", "_27897_", "_27898_", "_27899_", "_27900_", "_27901_", "_27902_", "_27903_",
  "_27904_", "_27906_", "_27907_", "_27908_", "_27909_", "_27910_", "_27911_", "_27912_",
  "_27913_", "_27914_", "_27915_", "_27916_", "_27918_", "_27919_", "_27920_", "_27921_",
  "_27922_", "_27923_", "_27924_", "_27925_", "_27926_", "_27927_", "_27928_", "_27930_",
  "_27931_", "_27932_", "_27933_", "_27934_", "_27935_", "_27936_", "_27937_", "_27938_",
  "_27939_", "_27940_", "_27965_", "_27966_", "_27967_", "_27968_", "_27969_", "_27970_",
  "_27971_", "_27972_", "_27973_", "_27974_", "_27975_", "_27977_", "_27978_", "_27979_",
  "_27980_", "_27981_", "_27982_", "_27983_", "_27984_", "_27985_", "_27986_", "_27987_",
  "rebuffer642", "rebuffer643", "rebuffer644", "rebuffer645", "rebuffer646", "rebuffer647", "rebuffer648", "rebuffer649",
  "rebuffer650", "rebuffer652", "rebuffer653", "rebuffer655", "rebuffer656", "rebuffer658", "rebuffer659", "rebuffer661",
  "rebuffer662", "rebuffer664", "rebuffer665", "rebuffer667", "rebuffer668", "rebuffer670", "rebuffer671", "rebuffer673",
  "rebuffer674", "rebuffer675", "rebuffer703", "rebuffer704", "rebuffer705", "rebuffer706", "rebuffer707", "rebuffer708",
  "rebuffer709", "rebuffer710", "rebuffer711", "rebuffer1118", "rebuffer1119", "rebuffer1120", "rebuffer1121", "rebuffer1122",
  "rebuffer1123", "rebuffer1124", "rebuffer1125", "rebuffer1126", "rebuffer1127", "rebuffer1128", "rebuffer1129", "rebuffer1130",
  "rebuffer1131", "rebuffer1132", "rebuffer1133", "rebuffer1166", "rebuffer1167", "rebuffer1168", "rebuffer1169", "rebuffer1170",
  "rebuffer1171", "rebuffer1172", "rebuffer1173", "rebuffer1174", "rebuffer1175", "rebuffer1176", "rebuffer1177", "rebuffer1178",
  "rebuffer1179", "rebuffer1180", "rebuffer1181", "rebuffer1182", "rebuffer1183", "rebuffer1184", "rebuffer1185", "rebuffer1186",
  "rebuffer1187", "rebuffer1188", "rebuffer1189", "rebuffer1190", "rebuffer1191", "rebuffer1192", "rebuffer1193", "rebuffer1194",
  "rebuffer1195", "rebuffer1196", "rebuffer1197", "rebuffer1198", "rebuffer1199", "rebuffer1200", "rebuffer1201", "rebuffer1202",
  "rebuffer1203", "rebuffer1204", "rebuffer1205", "rebuffer1206", "rebuffer1207", "rebuffer1208", "rebuffer1209", "rebuffer1210",
  "rebuffer1211", "rebuffer1212", "rebuffer1213", "rebuffer1214", "rebuffer1215", "rebuffer1216", "rebuffer1217", "rebuffer1218",
  "rebuffer1219", "rebuffer1220", "rebuffer1221", "rebuffer1222", "rebuffer1223", "rebuffer1224", "rebuffer1225", "rebuffer1226",
  "rebuffer1227", "rebuffer1228", "rebuffer1229", "rebuffer1230", "rebuffer1231", "rebuffer1232", "rebuffer1233", "rebuffer1234",
  "rebuffer1235", "rebuffer1236", "rebuffer1237", "rebuffer1238", "rebuffer1239", "remap1366", "remap1367", "remap1368",
  "remap1369", "remap1370", "remap1371", "remap1372", "remap1373",
]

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
