# Second global placement and detailed placement

source $::env(FLOW_DIR)/load.tcl
open_stage 5_stitch
read_constraints

# Place again around the chains and the new buffers
set options [list -incremental -density $PLACE_DENSITY]
if {$GPL_TIMING_DRIVEN} {
  lappend options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
  lappend options -routability_driven
}
global_placement {*}$options

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area
save_stage 6_dpl
write_verilog $results/6_dpl.v
