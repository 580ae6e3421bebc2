# laypnr's setup repair also moves cells, after new logic, along late paths
# and off the supply rails that sag most. A repair that must leave every
# cell where it stands asks for that by option, which OpenROAD's repair_timing
# neither has nor needs.
set repair_in_place {-skip_cell_moves}
