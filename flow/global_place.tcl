# First global placement

source $::env(FLOW_DIR)/load.tcl
open_stage 3_pdn
read_constraints

# List the endpoints that the constraints leave untimed; scan data inputs are untimed in the functional mode
tee -variable unconstrained {check_setup -verbose -unconstrained_endpoints -no_clock}
set channel [open $reports/constraints.rpt w]
puts $channel $unconstrained
close $channel
set untimed [lsearch -all -inline -not -glob [lsearch -all -inline -glob [split $unconstrained \n] "  *"] */SCD]
puts "untimed endpoints other than scan data inputs: [llength $untimed] [lrange $untimed 0 4]"

# Drop the synthesis buffers, which were chosen before the cells had places
remove_buffers

# Place without timing, since the scan chains are not stitched yet
global_placement -density $PLACE_DENSITY -skip_io
report_design_area
save_stage 4_gpl
