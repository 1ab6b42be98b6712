# Placement report

source $::env(FLOW_DIR)/load.tcl
open_stage 6_dpl
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]
set report $reports/placed.rpt
set dbu [$block getDbUnitsPerMicron]

# Count cells and area, macros apart
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set summary [format "%s placed: %d cells (%.0f um2), %d macros (%.0f um2), core %.0f um2, utilization %.1f %%,\
  cells over rows %.1f %%" $DESIGN $cells $cell_area $macros $macro_area $core_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / $row_area}]]
puts $summary
set channel [open $report w]
puts $channel $summary
close $channel

# Time the slow corner
tee -file $report -append {report_design_area}
tee -file $report -append {report_cell_usage}
tee -file $report -append {report_worst_slack -max -digits 3}
tee -file $report -append {report_tns -digits 3}
tee -file $report -append {report_checks -path_delay max -group_count 20 -format full_clock_expanded -digits 3}
