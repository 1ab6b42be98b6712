# First global placement

source $::env(FLOW_DIR)/load.tcl
open_stage 3_pdn
read_constraints

# Drop the synthesis buffers, which were chosen before the cells had places
remove_buffers

# Place without timing, since the scan chains are not stitched yet
global_placement -density $PLACE_DENSITY -skip_io
report_design_area
save_stage 4_gpl
