# Clock trunk nets

# A clock net is part of the trunk when none of its loads ends the clock there, so each load passes it on
# through a buffer, inverter, gate or multiplexer, or into a partition, whose own trunk goes on from its clock pin.
# Nets into register and SRAM clock pins are leaves. Antenna diodes are no loads.
proc passes_clock {iterm} {
  if {[info exists ::PARTITION_MASTER] && [[[$iterm getInst] getMaster] getName] eq $::PARTITION_MASTER} {
    return 1
  }
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isOutputSignal] && [sta::is_clock [get_pins [$other getName]]]} {
      return 1
    }
  }
  return 0
}

proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[sta::is_clock [get_pins [$iterm getName]]]} {
      return 1
    }
  }
  return 0
}

proc trunk_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || ![is_clock_net $net]} {
      continue
    }
    set loads 0
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      incr loads
      if {![passes_clock $iterm]} {
        set leaf 1
        break
      }
    }
    if {$loads > 0 && !$leaf} {
      lappend found $net
    }
  }
  return $found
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

# Sort each wire segment of a trunk net: trunk wire on the trunk layers at the rule's width, default-width wire that
# only enters a pin, a via landing, and anything else, which breaks the rule. Each is {kind layer width length box}
# in database units.
proc trunk_segments {net wire boxes} {
  set tech [[ord::get_db] getTech]
  set shape [odb::dbShape]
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
    set double [expr {$width >= $::TRUNK_WIDTH_FACTOR * [$layer getWidth]}]
    lappend segments [list [$layer getName] $width [expr {max([$shape getDX], [$shape getDY]) - $width}] $double $box]
    if {$double} {
      dict lappend wide [$layer getName] $box
    }
  }

  # A narrow sliver that lies wholly inside a wide segment of its layer adds no narrow metal. One on a trunk layer
  # that is shorter than the rule's width is the router's landing beside a via, and is listed apart.
  set sorted {}
  foreach segment $segments {
    lassign $segment name width length double box
    set covered [expr {!$double && [dict exists $wide $name] && [near_pin {*}$box [dict get $wide $name] 0]}]
    set rule_width [expr {$::TRUNK_WIDTH_FACTOR * [[$tech findLayer $name] getWidth]}]
    if {$name in $::TRUNK_LAYERS && ($double || $covered)} {
      set kind trunk
    } elseif {[near_pin {*}$box $boxes 0]} {
      set kind pin
    } elseif {$name in $::TRUNK_LAYERS && $length < $rule_width} {
      set kind via
    } else {
      set kind fault
    }
    if {$covered} {
      set width [expr {round($rule_width)}]
    }
    lappend sorted [list $kind $name $width $length $box]
  }
  return $sorted
}
