# Timing repair of an ECO in laypnr

# Options of laypnr's repair_timing beyond OpenROAD's, for the repair of a routed layout: rebuild no logic and
# never place the die again. With the old cells unlocked, move none of them either.
set eco_repair_options {-skip_remap -skip_placing_again}
set eco_repair_unlocked_options {-skip_remap -skip_placing_again -skip_cell_moves}

# Let the repair spend area on the patched cone until it reaches the ECO's setup target: by default it stops where a
# step gains less slack than it costs in area, short of that target
set_opt_config -area_per_period 20
