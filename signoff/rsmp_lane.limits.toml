# rsmp_lane: one ADC lane partition, placed four times in rsmp_top
kind = "block"
kit = "ihp-sg13g2"
cells = 31000                  # twice the planned 15,500

[limits]
ir_drop_pct = 1.0              # 2% per rail, shared equally with rsmp_top

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core and lane clocks at 150 MHz, from the 300 MSPS sample rate
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# outline at RTL freeze: die 2,249.28 x 381.78 um,
# core 2,238.72 x 374.22 um at 52% of the synthesized cells and both SRAMs
[[goal]]
figure = "die_area_um2"
max = 858800
