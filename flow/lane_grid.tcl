add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# cell rails up to TopMetal1 stripes, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -spacing 6.56 -pitch 59.04 -offset 19.68
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# the banks' supply pins run upright on Metal4; Metal5 stripes cross them
# and meet the TopMetal1 stripes above
define_pdn_grid -name banks -macro -cells $kit(sram) -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 1.8 -spacing 3.6 -pitch 21.6 -offset 6
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen
