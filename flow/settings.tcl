# setup slack each stage closes to, as a share of the core clock period
# Placement takes 7%. The routed partition lost up to 0.388 ns from its
# placement slack at 5% (lane-final-10), and the 2x leaves add about
# 0.08 ns of clock to output at every register, which placement times
# with ideal clocks.
set setup_margin(place) 0.07
# The tree stage keeps 5%. Its routed slack fell by at most 0.276 ns
# (lane-final-11), inside 0.375 ns.
set setup_margin(cts) 0.05

# keep-out around the SRAMs and the partitions, free of rows
set macro_halo 5.0

# port registers placed at their pins: the port and the register
set pin_registers(lane) {}
set pin_registers(top) {epoch_strobe u_epoch_generator.strobe_q*}

# Pins keep the places of release 1.1's abstracts, which the chip's
# floorplan holds. Without a list the floorplan scripts place them afresh.
set frozen_pins(lane) pins/rsmp_lane.release_1_1.pins
set frozen_pins(top) pins/rsmp_top.release_1_1.pins

# routing layers of each level
set signal_layers(lane) Metal2-Metal5
set signal_layers(top) Metal2-TopMetal1
set clock_layers(lane) Metal2-Metal5
set clock_layers(top) Metal2-TopMetal1

# target density of global placement
set place_density(lane) 0.62
set place_density(top) 0.62

# clock tree: the kit's fanout limit of 8 binds the leaves too
set cts_cluster_size 8
# A leaf drives at most eight clock pins in one cluster, which the 2x buffer
# does within the slew limit. In release 3.0 the 4x leaves drew 1.05 of the
# partition's 1.92 mW of clock-tree internal power in the busy window.
set cts_leaf_buffer sg13g2_buf_2
# The specification's port register skew of 0.10 ns covers the tree and what
# routing adds to it, which the tree builder puts at 40 to 65 ps, so the tree
# itself is held to half the bound.
set cts_max_skew 0.05

# Buffers ahead of a partition's clock pin take these sizes to bring its
# arrival nearest the target. The 1x buffer is left out because its slew at
# the pin reads 0.24 ns at the slow corner, and the 16x buffer because the
# legalizer moved it from the lane clock pins into the top's column 2.2 mm
# away.
set partition_clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set partition_clock_tolerance 0.015
# Every buffer ahead of a core_clk pin is sized, but only the last ahead of a
# lane clock pin. The strip west of the partitions has little room, and the
# legalizer pushed larger lane clock buffers up to 130 um away.
set partition_clock_sized(core_clk) 40
set partition_clock_sized(lane_clk) 1

# clock balance on the routed layout: the specification's port register skew
# less a margin, in at most a few rounds of one size step per register
# group. Sign-off's own extraction read the top's skew 11 ps above the
# flow's in release 1.1 (0.096 ns), so the margin covers that and as much
# again.
set clock_skew_bound 0.10
set clock_skew_margin 0.03
set clock_eco_rounds 5
# A group within 5 ps of the window is left as it is. One size step moves a
# leaf by 30 to 60 ps, and a resized leaf can hold the register that the
# port delays take as their reference.
set clock_eco_tolerance 0.005
# The leaves are built at 2x and never go below it, since a 1x leaf drove
# its registers with a clock slew of 147.6 ps in release 4.1. An early leaf
# at 2x is delayed by a buffer put in ahead of it instead.
set clock_eco_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_delay_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# Only core_clk is balanced. In mode shift every one of its registers is a
# port register, so the spread over all its sinks is the specification's
# figure, while the lane clocks and hclk have few port registers and their
# spread over all sinks reads far above it (0.078 against 0.022 ns).
set clock_eco_clocks {core_clk}
# The partitions' timing views carry their tree delays without the 5% late
# derate of the constraints.
set clock_view_derate 1.05

# In mode shift every clock comes from the tester in phase, and hclk's
# registers send the request toggle and held data to core_clk's and drive
# the AHB outputs, which the tester takes at core_clk's mean arrival. Their
# hold slack there was 0.23 to 0.30 ns in release 4.1 with hclk's tree
# delayed at its root to end with core_clk's, against 1.5 to 1.8 ns that an
# undelayed tree would lose, so the delay stays. In mode func every path
# between the two clocks is bounded without clock latency.
set clock_followers(lane) {}
set clock_followers(top) {hclk core_clk}

# hold slack each repair closes to; the slow-corner SRAM input hold of
# 0.85 ns binds, and sign-off's own extraction reads a little worse
set hold_margin 0.1

# routing; the top's column is tall and narrow, and the partitions' buses
# run along it and the channel beside it on the vertical layers. Holding
# back 0.4 of Metal2 there left 176 tracks of overflow on Metal2 and Metal4
# (top-route-3), and 0.2 leaves none.
set route_threads 8
set layer_adjustment(lane) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set layer_adjustment(top) {Metal2 0.2 Metal3 0.5 Metal4 0.05 Metal5 0.15 TopMetal1 0.15}
set antenna_margin 30

# Non-default rules of the fourth attempt at the capacitance correlation
# (runs/wire_rules.rst). Release 3.0 routes without them: with the rules the
# top missed the specification's port register skew, and the layouts that
# held it lowered a partition layer's share below release 2.0's. The
# attempt's layout lane-rules-3 took the clock rule at both levels, the
# long-net rule at 75 um and the partition's layer adjustments at 0.3, 0.3,
# 0.1 and 0.1.
set wire_rule(clock) {-width *2 -spacing *4}
set wire_rule(long) {-spacing *3}
set clock_rule_levels {}
set long_net_length(lane) {}
set long_net_length(top) {}

# spread of the kit's extraction rules about their nominal values, applied
# to the nominal extraction for the slow and fast corners
set rc_spread(slow) 1.12
set rc_spread(typ) 1.0
set rc_spread(fast) 0.88

# spare cells: one cluster at each point of a regular grid over the
# partition's core and over the top's column, dropped where it would meet a
# macro's or partition's keep-out
set spare_grid(lane) {11 3}
set spare_grid(top) {1 11}
set spare_clearance 10.0
set spare_master(inv) sg13g2_inv_2
set spare_master(buf) sg13g2_buf_2
set spare_master(nand2) sg13g2_nand2_1
set spare_master(nor2) sg13g2_nor2_1
set spare_master(aoi21) sg13g2_a21oi_1
set spare_master(mux2) sg13g2_mux2_1
set spare_master(flop) sg13g2_sdfrbpq_1
set spare_master(tie) sg13g2_tielo
set spare_master(tiehi) sg13g2_tiehi
set spare_cluster_rows {
  {flop 1 tie 2}
  {flop 1 tie 2}
  {inv 1 buf 1 nand2 2 nor2 2 aoi21 1 mux2 1 tiehi 1}
}
set spare_tie_fanout 7
