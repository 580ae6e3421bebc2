# setup slack each stage closes to, as a share of the core clock period
set setup_margin(place) 0.05

# keep-out around the SRAMs and the partitions, free of rows
set macro_halo 5.0

# routing layers of each level
set signal_layers(lane) Metal2-Metal5
set signal_layers(top) Metal2-TopMetal1
set clock_layers(lane) Metal2-Metal5
set clock_layers(top) Metal2-TopMetal1

# target density of global placement
set place_density(lane) 0.62
set place_density(top) 0.62
