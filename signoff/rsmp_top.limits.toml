# rsmp_top: slip arbiter, epoch generator and count check, skew monitor,
# output aligner and AHB-Lite register slave, around four rsmp_lane partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 20000                  # twice the planned 10,000 of the top's own logic

[limits]
ir_drop_pct = 1.0              # 2% per rail, shared equally with rsmp_lane

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# core and lane clocks at 150 MHz, from the 300 MSPS sample rate
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "lane*"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# lane data, on each lane's own clock
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# epoch strobe from the clock manager, on core_clk
[[timing.port]]
name = "epoch_strobe"
modes = ["func"]
input_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 10

# aligned vector to the beamformer, on core_clk
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# AHB-Lite fabric, on hclk
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# tester, in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# one aligned vector per core cycle, less one per coordinated slip,
# from the FIGURE lines window_cycles, vectors and slips of the workload run
[[goal]]
figure = "throughput_deficit"
value = "bench_window_cycles - bench_vectors - bench_slips"
max = 0

[[goal]]
figure = "bench_window_cycles"
min = 20000

[[goal]]
figure = "bench_slips"
min = 2

# outline at RTL freeze: die 2,461.92 x 1,640.52 um (1.50:1),
# four partition dies, three 20.16 um channels and the top's column at 52% of its synthesized cells
[[goal]]
figure = "die_area_um2"
max = 4039000
