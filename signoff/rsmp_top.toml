include = "signoff/rsmp_top.limits.toml"
design = "designs/rsmp_top.json"

# the mutant proofs and gate-level runs take the whole top with four partitions, so every time-out
# is doubled
patience = 2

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

[[allow]]
what = "latch"
names = ["scan_cell_*"]
reason = "scan lockup latches where a chain passes from one clock to another"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "transfers are words, so the byte address bits are unused, and the slave tells only idle or busy from a transfer"

# pins and the receive window
[[crossing]]
scheme = "synchroniser"
from = ["rx_window"]
to = ["u_window.u_window_sync.stage1_q"]
reason = "the receive window pin, asynchronous"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_slave.*"]
modes = ["func"]
reason = "hresetn is an AHB input released on an hclk edge and timed with the AHB input delay, so the bus logic takes it directly"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is released through its reset synchronizer in the clock that takes it; hresetn reaches core_clk only through the crossing's"

[[crossing]]
scheme = "other"
from = ["lane*_rst_n"]
to = ["u_lane*.lane_rst_n"]
reason = "the lane resets pass straight to the partitions, which release them through their own synchronizers (judged in the partition's run)"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan inputs are held in the functional mode"

# AHB crossing between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_toggle", "u_register_access.acknowledge_toggle", "u_register_access.core_ready", "u_register_file.irq_level"]
reason = "request and acknowledge toggles, the core-ready level and the interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_write", "u_ahb_slave.request_address", "u_ahb_slave.request_wdata"]
to = ["u_register_access.write_q", "u_register_access.access_address", "u_register_access.access_wdata"]
reason = "held from before the request toggle until the acknowledge, taken when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_register_access.read_data"]
to = ["u_ahb_slave.hrdata"]
reason = "held from before the acknowledge toggle until the next request, taken when the synchronized acknowledge changes"

[[crossing]]
scheme = "static"
from = ["*"]
to = ["scan_out"]
reason = "the last register of each scan chain, whichever clock it has, drives its scan output, which is read only in the shift mode"
