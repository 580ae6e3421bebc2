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

[[allow]]
what = "latch"
names = ["scan_cell_*"]
reason = "scan lockup latches where a chain passes from one clock to the other"

[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "the partition's only writable register, LOOP, takes bits 3:0 and 12:8 of the shared 32-bit register bus"

# lane_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_write.write_gray", "u_write.marker_toggle"]
reason = "Gray-coded write pointer, which steps by one, and the marker toggle, into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["window_open_q"]
reason = "the partition's window copy into lane_clk, for the lane clock gate"

[[crossing]]
scheme = "qualified"
from = ["u_write.marker_pointer"]
to = ["u_pointer.parked_base_q"]
reason = "held for at least 64 lane cycles between markers and taken only after the marker toggle has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "the lane reset, released through its synchronizers in lane_clk and in core_clk"
