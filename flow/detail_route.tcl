# Detailed routing

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
open_stage 8_grt
set ::clock_tree_built 1
read_constraints
source $::env(EXTRACTION_RULES)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock [join $TRUNK_LAYERS -]

# Route on the guides of the global routing stage
set route_options [list -output_drc $reports/route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1]
detailed_route {*}$route_options

# Route again the trunk nets that left a long narrow jog beside a pin
source $::env(FLOW_DIR)/trunk_nets.tcl
source $::env(FLOW_DIR)/trunk_repair.tcl
foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $::env(TRUNK_ROUTING)
repair_trunk_faults 2 $TRUNK_REPAIR_MARGIN $route_options

# Put plain fill in place of the decap cells that the router's antenna repair refills with. Their gates are tied to
# the supplies, so the kit's antenna deck counts the whole supply grid against them (rules with a diode, TopMetal1
# and TopMetal2).
set decaps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    lappend decaps $inst
  }
}
foreach inst $decaps {
  puts "route: [$inst getName] ([[$inst getMaster] getName]) removed"
  odb::dbInst_destroy $inst
}
if {[llength $decaps] > 0} {
  filler_placement $FILL_CELLS
}

# Lengthen the landings under the ports where the level asks for it
if {[info exists PIN_LANDING]} {
  source $::env(FLOW_DIR)/pin_landings.tcl
  grow_pin_landings {*}$PIN_LANDING
}

# Check antennas and supply pins
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "route: $antennas antenna violations"
global_connect
report_design_area
save_stage 9_route

# Write the final layout before any extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
