# Metal landings under the ports

# Lengthen the metal under each port's via stack on a layer by a wire of that layer's width, where no other net's
# wire on that layer comes nearer than the clearance. The router makes such a landing just the rule's minimum area,
# so a grid snap or a moved pin could take it under. Returns the number of landings lengthened.
proc grow_pin_landings {layer_name length clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [$layer getWidth]
  set reach [expr {round(1.0 * $dbu)}]
  set step [expr {round($length * $dbu)}]
  set gap [expr {round($clearance * $dbu) + $width / 2}]

  # Via centres on the layer beside each port's pins
  set landings {}
  set shape [odb::dbShape]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia] || [$shape getTechVia] eq "NULL"} {
        continue
      }
      set via [$shape getTechVia]
      if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          dict set landings [list $x $y] $net
          break
        }
      }
    }
  }

  # Other nets' wires on the layer near the landings
  set near {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
        continue
      }
      foreach key [dict keys $landings] {
        lassign $key x y
        if {[$shape xMax] > $x - $step - $gap && [$shape xMin] < $x + $step + $gap &&
            [$shape yMax] > $y - $step - $gap && [$shape yMin] < $y + $step + $gap} {
          lappend near [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }

  # Lengthen each landing along the layer's direction, away from its own net's wire on the layer where it has one,
  # the first way that is clear
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grown 0
  dict for {key net} $landings {
    lassign $key x y
    set signs {1 -1}
    foreach other $near {
      lassign $other other_net x0 y0 x1 y1
      if {$other_net eq $net && ($vertical ? $y0 + $y1 > 2 * $y : $x0 + $x1 > 2 * $x)} {
        set signs {-1 1}
      }
    }
    set done 0
    foreach sign $signs {
      set ex [expr {$vertical ? $x : $x + $sign * $step}]
      set ey [expr {$vertical ? $y + $sign * $step : $y}]
      set bx0 [expr {min($x, $ex) - $gap}]
      set by0 [expr {min($y, $ey) - $gap}]
      set bx1 [expr {max($x, $ex) + $gap}]
      set by1 [expr {max($y, $ey) + $gap}]
      set clear 1
      foreach other $near {
        lassign $other other_net x0 y0 x1 y1
        if {$other_net ne $net && $x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        $encoder addPoint $ex $ey
        $encoder end
        incr grown
        set done 1
        break
      }
    }
    if {!$done} {
      puts "pins: the $layer_name landing of [$net getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um\
        has no clear way to grow"
    }
  }
  puts "pins: $grown of [dict size $landings] $layer_name landings under the ports lengthened by $length um"
  return $grown
}
