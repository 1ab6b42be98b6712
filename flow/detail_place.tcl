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

# Add the spare clusters among the placed cells, legalize them with the rest, and hold them where they land
source $::env(FLOW_DIR)/spare_cells.tcl
insert_spare_cells $results
detailed_placement
fix_spare_cells
optimize_mirroring
check_placement -verbose
report_design_area

# Tie the new cells to the grid and leave no supply pin open
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are not connected"
}
save_stage 6_dpl
write_verilog $results/6_dpl.v
