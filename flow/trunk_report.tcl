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

# Pin shapes of a net as boxes in database units, each grown by its reach: cell pins by the pin reach, ports by
# the port reach
proc pin_boxes {net pin_reach port_reach} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
      [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [expr {[$box xMin] - $port_reach}] [expr {[$box yMin] - $port_reach}] \
          [expr {[$box xMax] + $port_reach}] [expr {[$box yMax] + $port_reach}]]
      }
    }
  }
  return $boxes
}

# True when a wire lies wholly within the reach of one of the boxes
proc near_pin {xmin ymin xmax ymax boxes reach} {
  foreach box $boxes {
    lassign $box px0 py0 px1 py1
    if {$xmin >= $px0 - $reach && $xmax <= $px1 + $reach && $ymin >= $py0 - $reach && $ymax <= $py1 + $reach} {
      return 1
    }
  }
  return 0
}

# Sort each wire of every trunk net: trunk wire on the trunk layers at the rule's width, default-width wire that
# only enters a pin, and anything else, which breaks the rule
set reach [expr {round($TRUNK_PIN_REACH * $dbu)}]
set port_reach [expr {round($TRUNK_PORT_REACH * $dbu)}]
set shape [odb::dbShape]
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

  # Collect the segments, and the wide ones as boxes
  set segments {}
  set wide {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isSegment]} {
      continue
    }
    set layer [$shape getTechLayer]
    set width [expr {min([$shape getDX], [$shape getDY])}]
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set double [expr {$width >= $TRUNK_WIDTH_FACTOR * [$layer getWidth]}]
    lappend segments [list [$layer getName] $width [expr {max([$shape getDX], [$shape getDY]) - $width}] $double $box]
    if {$double} {
      dict lappend wide [$layer getName] $box
    }
  }

  # A narrow sliver that lies wholly inside a wide segment of its layer adds no narrow metal. One on a trunk layer
  # that is shorter than the rule's width is the router's landing beside a via, and is listed apart.
  foreach segment $segments {
    lassign $segment name width length double box
    set covered [expr {!$double && [dict exists $wide $name] && [near_pin {*}$box [dict get $wide $name] 0]}]
    set rule_width [expr {$TRUNK_WIDTH_FACTOR * [[$tech findLayer $name] getWidth]}]
    if {$name in $TRUNK_LAYERS && ($double || $covered)} {
      set kind trunk
    } elseif {[near_pin {*}$box $boxes 0]} {
      set kind pin
    } elseif {$name in $TRUNK_LAYERS && $length < $rule_width} {
      set kind via
    } else {
      set kind fault
    }
    if {$covered} {
      set width [expr {round($rule_width)}]
    }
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
