source constraints/rsmp_lane.shift.sdc

set_max_transition 0.4 [current_design]
