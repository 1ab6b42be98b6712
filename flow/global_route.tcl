# Global routing

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
open_stage 7_cts
set ::clock_tree_built 1
read_constraints
source $::env(EXTRACTION_RULES)

# Narrow the lower layers, where the cell pins crowd
foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock [join $TRUNK_LAYERS -]

# Take the level's own capacity settings by region, where it has them
set level_routing $::env(FLOW_DIR)/$::env(LEVEL).global_route.tcl
if {[file exists $level_routing]} {
  source $level_routing
}

# Hold every trunk net to the trunk layers, by the router's own command
source $::env(FLOW_DIR)/trunk_nets.tcl
source $::env(TRUNK_ROUTING)

# Put a diode beside each input pin of a hardened block and beside each gate that a block output drives
if {[info exists BLOCK_ANTENNA_MASTERS]} {
  source $::env(FLOW_DIR)/block_antennas.tcl
  protect_block_pins $BLOCK_ANTENNA_MASTERS $ANTENNA_CELL $BLOCK_ANTENNA_OFFSET
  global_connect
  detailed_placement
  check_placement -verbose
}

# Route; an overflow stops the stage, after the congestion report is written
global_route -congestion_iterations $GRT_ITERATIONS -congestion_report_file $reports/congestion.rpt \
  -verbose

# Time the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Repair what the routes cost, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
if {[info exists REPAIR_DESIGN_AFTER_TIMING] && $REPAIR_DESIGN_AFTER_TIMING} {
  repair_design
}
set repair_wires -global_routing
set level_repair $::env(FLOW_DIR)/$::env(LEVEL).repair.tcl
if {[file exists $level_repair]} {
  source $level_repair
}
fence_buffers

# Put the block diodes beside the pins and gates that repair has left
if {[info exists BLOCK_ANTENNA_MASTERS]} {
  protect_block_pins $BLOCK_ANTENNA_MASTERS $ANTENNA_CELL $BLOCK_ANTENNA_OFFSET
  global_connect
}
detailed_placement

# Add spare clusters where the repairs have put cells out of reach of every cluster
source $::env(FLOW_DIR)/spare_cells.tcl
if {[add_spare_clusters $results] > 0} {
  detailed_placement
  fix_spare_cells
}
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Protect gates on long wires
estimate_parasitics -global_routing
repair_antennas $ANTENNA_CELL -ratio_margin $ANTENNA_MARGIN
detailed_placement
check_placement -verbose

# Fill the rows before detailed routing; no decap cells, which break the Metal1 spacing rule
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 8_grt
