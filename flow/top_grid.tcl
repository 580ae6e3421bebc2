add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# The top's cells take their rails up to TopMetal1 stripes; TopMetal2
# stripes cross the whole die and are its supply pins. They stay at most
# 5 um wide, so the kit's wide-line spacing never applies between them.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -spacing 6.56 -pitch 59.04 -offset 19.68
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 8.0 -pitch 48.0 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# each partition's TopMetal1 supply stripes take vias from the TopMetal2 above
define_pdn_grid -name lanes -macro -cells rsmp_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen
