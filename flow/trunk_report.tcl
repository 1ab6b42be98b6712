# Clock trunk report

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/trunk_nets.tcl
set stage [expr {[info exists ::env(TRUNK_STAGE)] ? $::env(TRUNK_STAGE) : "final"}]
open_stage $stage
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

proc um {value} {
  expr {$value / double($::dbu)}
}

# Sort each wire of every trunk net: trunk wire on the trunk layers at the rule's width, default-width wire that
# only enters a pin, and anything else, which breaks the rule
set reach [expr {round($TRUNK_PIN_REACH * $dbu)}]
set port_reach [expr {round($TRUNK_PORT_REACH * $dbu)}]
set nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [trunk_nets]]
set lines {}
set faults 0
set unrouted 0
set totals {}
foreach net $nets {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    lappend lines [format "%-40s UNROUTED" [$net getName]]
    continue
  }
  set boxes [pin_boxes $net $reach $port_reach]

  foreach segment [trunk_segments $net $wire $boxes] {
    lassign $segment kind name width length
    dict incr lengths [list $kind $name [format %.2f [um $width]]] $length
    dict incr totals [list $kind $name [format %.2f [um $width]]] $length
  }
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
  set parts {}
  set broken 0
  foreach key [lsort [dict keys $lengths]] {
    lassign $key kind name width
    lappend parts [format "%s %s w%s %.1f" $kind $name $width [um [dict get $lengths $key]]]
    if {$kind eq "fault"} {
      set broken 1
    }
  }
  if {$rule_name ne $TRUNK_RULE} {
    set broken 1
  }
  incr faults $broken
  lappend lines [format "%-40s %-4s rule %-12s %s" [$net getName] [expr {$broken ? "FAIL" : "ok"}] $rule_name \
    [join $parts ", "]]
}

# Write the report: totals by kind, layer and width, then each net
set report $reports/trunk.rpt
set channel [open $report w]
puts $channel "trunk report of $DESIGN ($stage): [llength $nets] trunk nets, rule $TRUNK_RULE on $TRUNK_LAYERS at\
  $TRUNK_WIDTH_FACTOR times the least width; narrow wire within $TRUNK_PIN_REACH um of a cell pin or $TRUNK_PORT_REACH um of a port counts as pin entry,\
  and narrow pieces on a trunk layer shorter than the rule's width as via landings"
puts $channel [format "%-6s %-10s %-8s %12s" kind layer width_um length_um]
foreach key [lsort [dict keys $totals]] {
  lassign $key kind name width
  puts $channel [format "%-6s %-10s %-8s %12.1f" $kind $name $width [um [dict get $totals $key]]]
}
puts $channel ""
foreach line $lines {
  puts $channel $line
}
set verdict [expr {$faults == 0 && $unrouted == 0 && [llength $nets] > 0 ? "PASS" : "FAIL"}]
puts $channel "trunk: $verdict, [llength $nets] nets, $faults breaking the rule, $unrouted unrouted"
close $channel
puts "trunk: $verdict, [llength $nets] nets, $faults breaking the rule, $unrouted unrouted (report $report)"
if {$verdict ne "PASS"} {
  exit 1
}
