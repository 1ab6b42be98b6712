# Trunk repair after detailed routing

# Segments that break the trunk rule, as {net box}
proc trunk_faults {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round($::TRUNK_PIN_REACH * $dbu)}]
  set port_reach [expr {round($::TRUNK_PORT_REACH * $dbu)}]
  set faults {}
  foreach net [trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach segment [trunk_segments $net $wire [pin_boxes $net $reach $port_reach]] {
      lassign $segment kind name width length box
      if {$kind eq "fault"} {
        lappend faults [list $net $box]
      }
    }
  }
  return $faults
}

# Nets other than the given ones with wire on the layers inside any of the boxes
proc nets_in_boxes {boxes layers skip} {
  set found [dict create]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isSegment] || [[$shape getTechLayer] getName] ni $layers} {
        continue
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
          dict set found [$net getName] $net
          break
        }
      }
      if {[dict exists $found [$net getName]]} {
        break
      }
    }
  }
  return $found
}

# Route each trunk net with a faulty segment again, with the wires of other nets round the segment taken up
# first, so that the wide wire can come down beside its pin; those nets are routed again round it.
proc repair_trunk_faults {rounds margin route_options} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grow [expr {round($margin * $dbu)}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set faults [trunk_faults]
    puts "trunk repair: round $round, [llength $faults] segments break the rule"
    if {[llength $faults] == 0} {
      return
    }
    set trunks [dict create]
    set boxes {}
    foreach fault $faults {
      lassign $fault net box
      dict set trunks [$net getName] $net
      lassign $box x0 y0 x1 y1
      lappend boxes [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
      puts "trunk repair: [$net getName] at [format {%.2f %.2f} [expr {$x0 / double($dbu)}] \
        [expr {$y0 / double($dbu)}]] um"
    }
    set others [nets_in_boxes $boxes $::TRUNK_REPAIR_LAYERS $trunks]
    puts "trunk repair: [dict size $trunks] trunk nets and [dict size $others] nets beside them routed again"
    global_route -start_incremental
    foreach net [concat [dict values $trunks] [dict values $others]] {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route {*}$route_options
  }
  puts "trunk repair: [llength [trunk_faults]] segments still break the rule after $rounds rounds"
}
