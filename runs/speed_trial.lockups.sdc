
# speed trial only: scan data from core_clk into the scan inputs of hclk's
# registers, through the lockup latch of the chain that crosses, bounded as
# the functional crossings are
set hclk_scan_inputs [get_pins -of_objects [all_registers -clock hclk -edge_triggered] -filter {lib_pin_name == SCD}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $hclk_scan_inputs
set_false_path -hold -from [get_clocks core_clk] -to $hclk_scan_inputs
