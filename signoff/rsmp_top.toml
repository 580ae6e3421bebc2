include = "signoff/rsmp_top.limits.toml"
design = "designs/rsmp_top.json"

[files]
synth = "build/rsmp_top/results/1_synth.v"
def = "build/rsmp_top/results/6_final.def"
gds = "build/rsmp_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsmp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsmp_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "rsmp_lane"
lef = "build/rsmp_lane/views/rsmp_lane.lef"
gds = "build/rsmp_lane/results/6_final.gds"
lib = { slow = "build/rsmp_lane/views/rsmp_lane_slow.lib", typical = "build/rsmp_lane/views/rsmp_lane_typ.lib", fast = "build/rsmp_lane/views/rsmp_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# clocks, resets, rx_window and the static test inputs
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10
