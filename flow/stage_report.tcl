# Timing of one stage, mode and corner

source $::env(FLOW_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)

# Read one corner alone, as sign-off does
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
open_stage $stage
set ::clock_tree_built 1
set ::env(SDC_FILE) [file join [file dirname $::env(SDC_FILE)] $DESIGN.$mode.sdc]
read_constraints
source $::env(EXTRACTION_RULES)

# Take the wires as the stage has them
if {$stage eq "7_cts"} {
  set parasitics placement
  estimate_parasitics -placement
} elseif {$stage eq "8_grt"} {
  set parasitics "global routes"
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock [join $TRUNK_LAYERS -]
  foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set level_routing $::env(FLOW_DIR)/$::env(LEVEL).global_route.tcl
  if {[file exists $level_routing]} {
    source $level_routing
  }
  global_route -congestion_iterations $GRT_ITERATIONS
  estimate_parasitics -global_routing
} else {
  set parasitics extracted
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Worst slack and total negative slack, each way
set setup [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_total [sta::total_negative_slack -min]
set line [format "timing: %s %s %s setup %.3f tns %.3f hold %.3f hold_tns %.3f (%s)" $stage $mode $corner \
  $setup $setup_total $hold $hold_total \
  $parasitics]
puts $line
set report $reports/timing_${stage}_${mode}_$corner.rpt
set channel [open $report w]
puts $channel $line
close $channel
tee -file $report -append {report_checks -path_delay max -group_count 5 -format full_clock_expanded -digits 3}
tee -file $report -append {report_checks -path_delay min -group_count 5 -format full_clock_expanded -digits 3}
tee -file $report -append {report_clock_skew -digits 3}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
