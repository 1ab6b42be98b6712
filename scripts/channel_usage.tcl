# Channel usage of the routed top

# Read the routed top
read_db $::env(CHANNEL_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set report $::env(CHANNEL_REPORT)

# Find the channels between partitions
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tpg_partition"} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {[llength $xs] != 8} {
  error "channel usage: expected 4 partitions, found [expr {[llength $xs] / 2}]"
}
lassign [lsort -integer $xs] west_x0 - inner_x0 - inner_x1 - - east_x1
lassign [lsort -integer $ys] south_y0 - inner_y0 - inner_y1 - - north_y1
set die [$block getDieArea]

# Cut the channels across
# Each cut, as {name y x0 x1}, counts the wires that cross it upright.
set north_y [expr {($inner_y1 + $north_y1) / 2}]
set south_y [expr {($south_y0 + $inner_y0) / 2}]
set cuts [list \
  [list "vertical channel, north half" $north_y $inner_x0 $inner_x1] \
  [list "vertical channel, south half" $south_y $inner_x0 $inner_x1] \
  [list "west ring, north half" $north_y [$die xMin] $west_x0] \
  [list "east ring, north half" $north_y $east_x1 [$die xMax]]]

# Count a shape's tracks with spacing
proc tracks {layer width} {
  set pitch [$layer getPitch]
  expr {int(ceil(double($width + [$layer getSpacing]) / $pitch))}
}

# Name what a net carries
# A net is named by the partition pin or top port at its logical ends, else by the register that drives it, found
# through buffers and inverters.
proc repeater {inst} {
  regexp {_(buf|inv|dlygate)} [[$inst getMaster] getName]
}
proc carried {net} {
  set seen [dict create]
  set nets [list $net]
  set ends {}
  while {[llength $nets] > 0 && [dict size $seen] < 200} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ends "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[repeater $inst]} {
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
            lappend nets $next
          }
        }
      } elseif {[$iterm isOutputSignal]} {
        lappend ends "driver [$inst getName]"
      }
    }
  }
  set names [lsort -unique [lmap end $ends {regsub -all {\\?\[[0-9]+\\?\]} $end {}}]]
  set pins [lsearch -all -inline -not -glob $names "driver *"]
  if {[llength $pins] > 0} {
    return [join [lrange $pins 0 2] ", "]
  }
  return [join [lrange $names 0 1] ", "]
}

set output [open $report w]
foreach cut $cuts {
  lassign $cut name position from to
  set width_um [expr {($to - $from) / double($dbu)}]

  # Count raw upright tracks
  set raw 0
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"} {
      continue
    }
    if {[$layer getName] ni {Metal2 Metal4}} {
      continue
    }
    incr raw [expr {($to - $from) / [$layer getPitch]}]
    lappend layers [$layer getName]
  }

  # Count crossing signal wires
  set nets 0
  set signal_tracks 0
  set buses [dict create]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set crossings 0
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getName] ni $layers} {
        continue
      }
      if {[$shape yMin] < $position && [$shape yMax] > $position && [$shape xMax] > $from && [$shape xMin] < $to} {
        incr signal_tracks [tracks $layer [$shape getDX]]
        incr crossings
      }
    }
    if {$crossings > 0} {
      incr nets
      dict incr buses [carried $net]
    }
  }

  # Count tracks under supply vias
  # A grid via column within a row pitch of the cut blocks the upright tracks that it covers.
  set window [expr {round(4.0 * $dbu)}]
  set blocked [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box yMax] < $position - $window || [$box yMin] > $position + $window
            || [$box xMax] <= $from || [$box xMin] >= $to} {
          continue
        }
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set touched [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set touched [list [[$box getTechLayer] getName]]
        }
        foreach layer_name $touched {
          if {$layer_name in $layers} {
            dict lappend blocked $layer_name [list [$box xMin] [$box xMax]]
          }
        }
      }
    }
  }
  set supply_tracks 0
  dict for {layer_name spans_on_layer} $blocked {
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set end -1
    set covered 0
    foreach span [lsort -integer -index 0 $spans_on_layer] {
      lassign $span x0 x1
      set x0 [expr {max($x0 - $spacing, $end, $from)}]
      set x1 [expr {min($x1 + $spacing, $to)}]
      if {$x1 > $x0} {
        incr covered [expr {$x1 - $x0}]
        set end $x1
      }
    }
    incr supply_tracks [expr {int(ceil(double($covered) / [$layer getPitch]))}]
  }

  set line [format "%s at y %.1f um, %.2f um wide: %d nets on %d tracks, %d supply tracks, of %d raw tracks on %s\
(%.0f%% signals, %.0f%% with supplies)" $name [expr {$position / double($dbu)}] $width_um $nets $signal_tracks \
    $supply_tracks $raw [join $layers " and "] [expr {100.0 * $signal_tracks / $raw}] \
    [expr {100.0 * ($signal_tracks + $supply_tracks) / $raw}]]
  puts $line
  puts $output $line
  foreach {bus count} [lsort -stride 2 -index 1 -integer -decreasing $buses] {
    puts $output [format "  %4d  %s" $count $bus]
  }
}
close $output
