# Timing repair of an ECO in laypnr

# Options of laypnr's repair_timing beyond OpenROAD's, for the repair of a routed layout: rebuild no logic and
# never place the die again. With the old cells unlocked, move none of them either.
set eco_repair_options {-skip_remap -skip_placing_again}
set eco_repair_unlocked_options {-skip_remap -skip_placing_again -skip_cell_moves}
