include = "signoff/rsmp_lane.limits.toml"
design = "designs/rsmp_lane.json"

[files]
synth = "build/rsmp_lane/results/1_synth.v"
def = "build/rsmp_lane/results/6_final.def"
gds = "build/rsmp_lane/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsmp_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsmp_lane.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# partition budgets, derived from the top's in the specification
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10
