# Spare cell clusters

# Tie level of a spare's input pin
proc spare_pin_level {pin} {
  expr {$pin eq "RESET_B" ? "high" : "low"}
}

# Kind of cluster for a site: the level's kind, or its ring kind below the strip
proc spare_kind {x y} {
  if {[info exists ::spare_strip_y] && $y < $::spare_strip_y} {
    return ring
  }
  return full
}

# Group of the fence whose boundary holds a place, or NULL
proc spare_group_at {x y} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || [$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

# Write the centres of the placed standard cells, and points that a cluster must reach but need not stand at, in
# um, to a file
proc write_spare_cells {cells_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Leave out cells that global placement left over a macro, which legalization moves off it
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set channel [open $cells_file w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set over 0
    foreach macro $macros {
      if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
        set over 1
        break
      }
    }
    if {!$over} {
      puts $channel [format "%.3f %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  # Count points along each long net as cells too, every SPARE_NET_STEP um on both L-shaped paths from its driver
  # to each load, since the repairs put buffers along such nets later; points over a macro are left out
  if {[info exists ::SPARE_NET_STEP]} {
    set step [expr {round($::SPARE_NET_STEP * $dbu)}]
    set points 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver {}
      set loads {}
      foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isPlaced]} {
          continue
        }
        set box [$iterm getBBox]
        set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$iterm isOutputSignal]} {
          set driver $place
        } else {
          lappend loads $place
        }
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          if {[$bterm getIoType] eq "INPUT"} {
            set driver $place
          } else {
            lappend loads $place
          }
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign $driver x0 y0
      foreach load $loads {
        lassign $load x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) < 2 * $step} {
          continue
        }
        foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
          lassign $corner cx cy
          foreach {ax ay bx by} [list $x0 $y0 $cx $cy $cx $cy $x1 $y1] {
            set length [expr {abs($bx - $ax) + abs($by - $ay)}]
            for {set along $step} {$along < $length} {incr along $step} {
              set px [expr {$ax + ($bx - $ax) * $along / double($length)}]
              set py [expr {$ay + ($by - $ay) * $along / double($length)}]
              set over 0
              foreach macro $macros {
                if {$px > [$macro xMin] && $px < [$macro xMax] && $py > [$macro yMin] && $py < [$macro yMax]} {
                  set over 1
                  break
                }
              }
              if {!$over} {
                puts $channel [format "%.3f %.3f point" [expr {$px / $dbu}] [expr {$py / $dbu}]]
                incr points
              }
            }
          }
        }
      }
    }
    puts "spares: $points points along long nets"
  }

  # Count each signal port as a cell too, since the port buffers that the tree stage adds stand beside it
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $channel [format "%.3f %.3f point" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
  }
  close $channel
}

# Sites of a file, as {x y} in um
proc read_spare_sites {sites_file} {
  set sites {}
  set channel [open $sites_file]
  while {[gets $channel line] >= 0} {
    lappend sites $line
  }
  close $channel
  return $sites
}

# Place the clusters of spares at sites set from the placed cells
proc insert_spare_cells {results} {
  set cells_file $results/spare_cells.txt
  set sites_file $results/spare_sites.txt
  write_spare_cells $cells_file
  set reach [expr {$::SPARE_DISTANCE - $::SPARE_DISTANCE_MARGIN}]
  puts [exec $::SPARE_PYTHON $::env(FLOW_DIR)/spare_sites.py $cells_file $reach $sites_file]
  place_spare_clusters [read_spare_sites $sites_file] 0
}

# Add clusters where cells placed after the first clusters, such as the repairs' buffers, lie out of reach of all;
# returns the number added
proc add_spare_clusters {results} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
      set box [$inst getBBox]
      dict lappend centres $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  set existing_file $results/spare_clusters.txt
  set channel [open $existing_file w]
  set last -1
  dict for {cluster places} $centres {
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    puts $channel [format "%.3f %.3f" [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]]
    set last [expr {max($last, [scan $cluster %d])}]
  }
  close $channel
  set cells_file $results/spare_cells_added.txt
  set sites_file $results/spare_sites_added.txt
  write_spare_cells $cells_file
  set reach [expr {$::SPARE_DISTANCE - $::SPARE_DISTANCE_MARGIN}]
  puts [exec $::SPARE_PYTHON $::env(FLOW_DIR)/spare_sites.py $cells_file $reach $sites_file $existing_file]
  set sites [read_spare_sites $sites_file]
  place_spare_clusters $sites [expr {$last + 1}]
  return [llength $sites]
}

# Create a cluster of spares at each site, numbered from a first number
proc place_spare_clusters {sites first} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]

  # Take ring clusters below the partitions' top edge, where the level has rings
  if {[info exists ::SPARE_RINGS] && $::SPARE_RINGS} {
    set ::spare_strip_y 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $::PARTITION_MASTER} {
        set ::spare_strip_y [expr {max($::spare_strip_y, [[$inst getBBox] yMax] / double($dbu))}]
      }
    }
  }

  set counts [dict create]
  set cluster $first
  foreach site $sites {
    lassign $site site_x site_y
    set x [expr {round($site_x * $dbu)}]
    set y [expr {round($site_y * $dbu)}]
    set kind [spare_kind $site_x $site_y]
    set prefix [format "spare_%03d" $cluster]
    set group [spare_group_at $x $y]

    # Create the cluster's cells and count the pins to tie
    set insts {}
    set low {}
    set high {}
    foreach {cell count} [set ::SPARE_CLUSTER_$kind] {
      set master [$db findMaster sg13g2_$cell]
      if {$master eq "NULL"} {
        error "spares: no cell sg13g2_$cell"
      }
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_${cell}_$index]
        lappend insts $inst
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          lappend [spare_pin_level [[$iterm getMTerm] getName]] $iterm
        }
      }
    }

    # Tie the inputs, at most SPARE_TIE_FANOUT pins on each tie cell
    foreach level {low high} cell {tielo tiehi} pin {L_LO L_HI} {
      set pins [set $level]
      set ties [expr {([llength $pins] + $::SPARE_TIE_FANOUT - 1) / $::SPARE_TIE_FANOUT}]
      for {set index 0} {$index < $ties} {incr index} {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_$cell] ${prefix}_${cell}_$index]
        set net [odb::dbNet_create $block ${prefix}_${level}_$index]
        [$tie findITerm $pin] connect $net
        foreach iterm [lrange $pins [expr {$index * $::SPARE_TIE_FANOUT}] \
            [expr {($index + 1) * $::SPARE_TIE_FANOUT - 1}]] {
          $iterm connect $net
        }
        lappend insts $tie
      }
    }

    # Lay the cells in two rows round the site, for the legalizer to settle
    set width 0
    foreach inst $insts {
      incr width [[$inst getMaster] getWidth]
    }
    set half [expr {$width / 2}]
    set row_x [expr {$x - $half / 2}]
    set row_y $y
    set laid 0
    foreach inst $insts {
      if {$laid >= $half && $row_y == $y} {
        set row_x [expr {$x - $half / 2}]
        set row_y [expr {$y + $row_height}]
      }
      set place_x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $row_x))}]
      set place_y [expr {max([$core yMin], min([$core yMax] - $row_height, $row_y))}]
      $inst setLocation $place_x $place_y
      $inst setPlacementStatus PLACED
      incr row_x [[$inst getMaster] getWidth]
      incr laid [[$inst getMaster] getWidth]
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      if {![[$inst getMaster] isSequential]} {
        set_dont_touch [$inst getName]
      }
      dict incr counts [[$inst getMaster] getName]
    }
    incr cluster
  }
  puts "spares: [expr {$cluster - $first}] clusters, numbered from $first"
  dict for {master count} $counts {
    puts [format "spares: %-18s %4d" $master $count]
  }
}

# Hold the spares where the legalizer put them
proc fix_spare_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "spares: $count cells held in place"
}
