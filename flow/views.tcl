# Partition abstract and timing views

source $::env(FLOW_DIR)/load.tcl
set view $::env(VIEW)

# Write the abstract from the routed layout
if {$view eq "lef"} {
  read_kit_lefs
  open_stage final
  write_abstract_lef -bloat_occupied_layers $results/$DESIGN.lef
} elseif {$view eq "netlist"} {
  open_stage final
  write_verilog -include_pwr_gnd $results/${DESIGN}_pg.v
} else {
  # Time one corner alone, so that its view gets its own clock-to-output, and leave the port drivers out, so that
  # no driver's delay is counted into an arc
  foreach lib $::env([string toupper $view]_LIB_FILES) {
    read_liberty $lib
  }
  open_stage final
  set ::clock_tree_built 1
  set ::sdc_for_views 1
  read_constraints
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  write_timing_model -library_name ${DESIGN}_$view -cell_name $DESIGN $results/${DESIGN}_$view.lib
}
