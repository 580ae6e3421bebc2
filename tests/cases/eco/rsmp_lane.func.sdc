source constraints/rsmp_lane.func.sdc

# tighter than the specification, so that the routed partition misses setup,
# hold and slew and the ECO has something to repair
set_clock_uncertainty -setup 1.15 [all_clocks]
set_clock_uncertainty -hold 0.15 [all_clocks]
set_max_transition 0.4 [current_design]
