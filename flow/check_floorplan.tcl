# Floorplan and scan check

source $::env(FLOW_DIR)/load.tcl
set stage $::env(CHECK_STAGE)
set placed [expr {$stage ne "1_floorplan"}]
open_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set results {}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc verdict {passed item detail} {
  set line [format "%-4s %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $item $detail]
  puts $line
  lappend ::results $line
  if {!$passed} {
    incr ::failures
  }
}

# Centre of a port's first pin in database units, and the die edge that it lies on
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin_edge {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  return inside
}

# Targets of each level: port groups by die edge (R0), macro rows, utilization
if {$DESIGN eq "tpg_partition"} {
  set edges {
    left  {lane_* hit_* scan_in* scan_out* scan_en test_mode}
    right {clk rst_n cfg_* xlo_* xhi_* plane_upper}
  }
  set target_utilization 52.0
  set utilization_tolerance 1.0
  set target_chains 4
} else {
  set edges {
    left   {smp_* raw_in*}
    right  {raw_out* prim_*}
    top    {s_axi_*}
    bottom {core_clk core_rst_n scan_clk scan_en test_mode scan_in* scan_out*}
  }
  set target_chains 4
  set channel_limit 40.0
}

# Outline, fixed at RTL freeze
lassign $DIE_AREA - - fixed_width fixed_height
verdict [expr {[$die dx] > [$die dy] && abs([um [$die dx]] - $fixed_width) < 0.005 \
  && abs([um [$die dy]] - $fixed_height) < 0.005}] outline [format "%.2f x %.2f um (fixed %.2f x %.2f), core %.2f x %.2f um" \
  [um [$die dx]] [um [$die dy]] $fixed_width $fixed_height [um [$core dx]] [um [$core dy]]]

# Starting utilization of cells and macros over the core
if {!$placed && [info exists target_utilization]} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
    [format "%.2f %% (target %.0f +- %.0f)" $utilization $target_utilization $utilization_tolerance]
  verdict [expr {$CORE_UTILIZATION == $target_utilization}] utilization_setting "CORE_UTILIZATION $CORE_UTILIZATION"
}

# SRAM orientation and edge: pins toward the logic, flush with the core edge within one row
set row_height 3.78
set srams [instances_of $SRAM_MASTER]
foreach sram $srams {
  set box [$sram getBBox]
  set orient [$sram getOrient]
  set name [$sram getName]
  if {$orient eq "R0"} {
    set gap [um [expr {[$core yMax] - [$box yMax]}]]
    set edge north
  } elseif {$orient eq "MX"} {
    set gap [um [expr {[$box yMin] - [$core yMin]}]]
    set edge south
  } else {
    set gap inf
    set edge none
  }
  if {$DESIGN eq "almonte_tpg"} {
    set good [expr {$orient eq "R0" && [um [expr {[$core yMax] - [$box yMax]}]] < $row_height}]
    verdict $good sram_orientation "$name $orient, [format %.2f [um [expr {[$core yMax] - [$box yMax]}]]] um below the strip's north edge"
  } else {
    verdict [expr {$gap < $row_height}] sram_orientation "$name $orient on the $edge edge, [format %.2f $gap] um from it"
  }
  if {![string match FIRM [$sram getPlacementStatus]] && ![string match LOCKED [$sram getPlacementStatus]]} {
    verdict 0 sram_status "$name is [$sram getPlacementStatus]"
  }
}
if {$DESIGN eq "tpg_partition"} {
  set orients [lsort [lmap sram $srams {$sram getOrient}]]
  verdict [expr {$orients eq {MX MX R0 R0}}] sram_rows "[llength $srams] SRAMs, orientations $orients"
} else {
  verdict [expr {[llength $srams] == 2}] sram_rows "[llength $srams] merge SRAMs"
}

# Keep-outs: no row and no placed cell within the halo of an SRAM
lassign $MACRO_PLACE_HALO halo_x halo_y
verdict [expr {$halo_x > 0 && $halo_y > 0}] halo_setting "MACRO_PLACE_HALO $MACRO_PLACE_HALO"
set intruders 0
set row_intruders 0
foreach sram $srams {
  set box [$sram getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
    }
  }
  if {$DESIGN eq "tpg_partition"} {
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
        incr row_intruders
      }
    }
  }
}
verdict [expr {$intruders == 0 && $row_intruders == 0}] sram_keepout \
  "$intruders cells and $row_intruders rows within the halo of $halo_x x $halo_y um"

# Pin sides by port group
set misplaced {}
set unlisted {}
set sides [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted {}
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$wanted eq ""} {
    lappend unlisted $name
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set edge [pin_edge $bterm]
  dict lappend sides $edge $name
  if {$edge ne $wanted} {
    lappend misplaced "$name on $edge, wanted $wanted"
  }
}
verdict [expr {[llength $misplaced] == 0 && [llength $unlisted] == 0}] pin_sides \
  "[llength $misplaced] misplaced, [llength $unlisted] in no group [lrange [concat $misplaced $unlisted] 0 4]"

# Partition: clock at the inner corner nearest the array centre, and exchange pins in facing pairs
if {$DESIGN eq "tpg_partition"} {
  set inner [lsort -integer -decreasing -index 1 [lmap name [dict get $sides right] {
    list $name [lindex [pin_centre [$block findBTerm $name]] 1]
  }]]
  verdict [expr {[lindex $inner 0 0] eq "clk"}] clock_pin "northernmost inner pin is [lindex $inner 0 0]"
  set order [lmap entry $inner {lindex $entry 0}]
  set unpaired {}
  set pairs 0
  set bits [llength [lsearch -all -glob $order {xhi_z_out\[*}]]
  foreach {out in} {xhi_z_out xlo_z_in xlo_z_out xhi_z_in} {
    set suffixes {_valid}
    for {set bit 0} {$bit < $bits} {incr bit} {
      lappend suffixes "\[$bit\]"
    }
    foreach suffix $suffixes {
      incr pairs
      if {abs([lsearch -exact $order $out$suffix] - [lsearch -exact $order $in$suffix]) != 1} {
        lappend unpaired $out$suffix
      }
    }
  }
  verdict [expr {[llength $unpaired] == 0 && $bits > 0}] exchange_pins \
    "[expr {$pairs - [llength $unpaired]}] of $pairs outputs beside the input they face [lrange $unpaired 0 3]"
}

# Top: partition array, channels and rings
if {$DESIGN eq "almonte_tpg"} {
  set partitions [instances_of $PARTITION_MASTER]
  set boxes {}
  foreach partition $partitions wanted {R0 MY MX R180} quadrant {south-west south-east north-west north-east} {
    verdict [expr {[$partition getOrient] eq $wanted}] partition_orientation \
      "[$partition getName] $quadrant [$partition getOrient], wanted $wanted"
    lappend boxes [$partition getBBox]
  }
  lassign $boxes sw se nw ne
  set gaps [list \
    west_ring [um [expr {[$sw xMin] - [$die xMin]}]] \
    south_ring [um [expr {[$sw yMin] - [$die yMin]}]] \
    east_ring [um [expr {[$die xMax] - [$se xMax]}]] \
    vertical_channel [um [expr {[$se xMin] - [$sw xMax]}]] \
    horizontal_channel [um [expr {[$nw yMin] - [$sw yMax]}]]]
  dict for {name width} $gaps {
    verdict [expr {$width > 0 && $width <= $channel_limit}] channel_width [format "%s %.2f um (at most %.0f)" $name $width $channel_limit]
  }
  set quadrants_ok [expr {[$sw xMax] <= [$se xMin] && [$nw yMin] >= [$sw yMax] && [$ne xMin] >= [$nw xMax] &&
    [$ne yMin] >= [$se yMax] && [$nw xMin] == [$sw xMin] && [$ne xMin] == [$se xMin]}]
  verdict $quadrants_ok partition_array "2 x 2, aligned"
  foreach sram $srams {
    verdict [expr {[[$sram getBBox] yMin] >= [$nw yMax]}] sram_strip "[$sram getName] above the array"
  }
  set clock_x [lindex [pin_centre [$block findBTerm core_clk]] 0]
  verdict [expr {$clock_x > [$sw xMax] && $clock_x < [$se xMin]}] clock_pin \
    [format "core_clk at x %.2f um, under the vertical channel" [um $clock_x]]
}

# Routing layers: signals up to Metal5, supply straps and pins on the level's top supply layer
set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr {$top_signal eq "Metal5" && $MAX_ROUTING_LAYER eq "Metal5"}] signal_layers \
  "top signal layer $top_signal, setting $MAX_ROUTING_LAYER"
set supply_layer [expr {$DESIGN eq "tpg_partition" ? "TopMetal1" : "TopMetal2"}]
set allowed [expr {$DESIGN eq "tpg_partition" ? {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} :
  {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}}]
set high_signal_pins 0
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pin_layers $layer
      } elseif {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 5} {
        incr high_signal_pins
      }
    }
  }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
if {$placed} {
  verdict [expr {$supply_pin_layers eq $supply_layer}] supply_pins "supply pins on $supply_pin_layers, wanted $supply_layer"
}
verdict [expr {$high_signal_pins == 0}] signal_pins "$high_signal_pins signal pin shapes above Metal5"
if {$placed} {
  set strap_layers {}
  set loose_metal5 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        lappend strap_layers $layer
        # Metal5 straps belong over the SRAMs and their halos, so that the logic keeps Metal5 for the clock
        # trunk; the small fill shapes of via stacks do not count
        if {$layer eq "Metal5" && [$box getWireShapeType] in {STRIPE RING}} {
          set over 0
          foreach sram $srams {
            set sbox [$sram getBBox]
            if {[$box xMin] >= [$sbox xMin] - $halo_x * $dbu && [$box xMax] <= [$sbox xMax] + $halo_x * $dbu &&
                [$box yMin] >= [$sbox yMin] - $halo_y * $dbu && [$box yMax] <= [$sbox yMax] + $halo_y * $dbu} {
              set over 1
            }
          }
          if {!$over} {
            incr loose_metal5
          }
        }
      }
    }
  }
  set strap_layers [lsort -unique $strap_layers]
  set stray [lmap layer $strap_layers {expr {$layer in $allowed ? [continue] : $layer}}]
  verdict [expr {[llength $strap_layers] > 0 && [llength $stray] == 0}] supply_layers "grid on $strap_layers"
  verdict [expr {$loose_metal5 == 0}] metal5_straps "$loose_metal5 Metal5 straps outside the SRAMs and their halos"
}

# Cells that pass a signal on unchanged or inverted: buffers, inverters and the delay cells that hold repair
# inserts. Antenna diodes load a net without passing it on.
proc passes_signal {master} {
  return [expr {[string match *_buf_* $master] || [string match *_inv_* $master] || [string match *_dlygate* $master]}]
}

# Pins, ports and placed cells reached from a net through buffers, delay cells and inverters
proc reached {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *_antenna* $master]} {
      continue
    }
    if {[passes_signal $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [reached [$output getNet]]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Scan chains, traced from each scan input to its scan output
if {$placed} {
  # Spare cells join no chain and no scan enable: their scan inputs stay tied (plan, section Spare cells)
  set scan_masters [dict values $SCAN_FLOP_PAIRS]
  set scan_flops {}
  set spares 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr spares
      continue
    }
    if {[[$inst getMaster] getName] in $scan_masters} {
      lappend scan_flops [$inst getName]
    }
  }
  set chained {}
  set lengths {}
  set broken {}
  set sync_ends {}
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set net [[$block findBTerm "$SCAN_IN_PORT\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
      set next {}
      foreach target [reached $net] {
        if {[string match *dbBTerm* $target] && [$target getName] eq "$SCAN_OUT_PORT\[$chain\]"} {
          lappend next $target
        } elseif {[string match *dbITerm* $target] && [[$target getMTerm] getName] eq "SCD"} {
          lappend next $target
        }
      }
      if {[llength $next] != 1} {
        lappend broken "chain $chain after $length flops: [llength $next] next scan pins"
        break
      }
      if {[string match *dbBTerm* $next]} {
        break
      }
      set flop [$next getInst]
      if {[$flop getName] in $chained} {
        lappend broken "chain $chain loops at [$flop getName]"
        break
      }
      lappend chained [$flop getName]
      set last [$flop getName]
      set net [[$flop findITerm Q] getNet]
      incr length
    }
    lappend lengths $length
    if {[string match $SCAN_SYNC_PATTERN $last]} {
      lappend sync_ends "chain $chain ends on $last"
    }
  }
  verdict [expr {[llength $broken] == 0}] scan_chains "$target_chains chains traced, lengths $lengths [lrange $broken 0 2]"
  set missing [expr {[llength $scan_flops] - [llength $chained]}]
  verdict [expr {$missing == 0 && [llength $scan_flops] > 0}] scan_coverage \
    "[llength $chained] of [llength $scan_flops] scan flops in chains, $spares spare cells left out"
  set lengths [lsort -integer $lengths]
  verdict [expr {[lindex $lengths end] - [lindex $lengths 0] <= 1}] scan_balance "lengths $lengths"
  verdict [expr {[llength $sync_ends] == 0}] scan_ends "no chain ends on a synchronizer [lrange $sync_ends 0 3]"

  # Scan enable: every scan pin, true, through a tree of buffers and inverters within the library's fanout limit
  set enable_pins 0
  set inverted_pins 0
  set widest 0
  set nets [list [list [[$block findBTerm $SCAN_ENABLE_PORT] getNet] 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[passes_signal $master]} {
        set flip [string match *_inv_* $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
        if {$inverted} {
          incr inverted_pins
        } else {
          incr enable_pins
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set scan_clock_gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCE] ne "NULL" && [[$inst getMaster] getName] ni $scan_masters &&
        ![string match spare_* [$inst getName]]} {
      incr scan_clock_gates
    }
  }
  verdict [expr {$enable_pins == [llength $scan_flops] + $scan_clock_gates && $inverted_pins == 0 && $widest <= 8}] \
    scan_enable "$enable_pins scan enable pins reached ([llength $scan_flops] flops, $scan_clock_gates gates),\
    $inverted_pins inverted, widest net $widest loads"
}

# Loads of a net through buffers, less the scan path
proc functional_loads {net} {
  set loads {}
  foreach target [reached $net] {
    if {[string match *dbITerm* $target] && [[$target getMTerm] getName] eq "SCD"} {
      continue
    }
    if {[string match *dbBTerm* $target] && [string match "$::SCAN_OUT_PORT*" [$target getName]]} {
      continue
    }
    lappend loads $target
  }
  return $loads
}

# Pass-through: each raw bit through exactly two registers, in its crossing and part
if {$placed && $DESIGN eq "almonte_tpg"} {
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set wrong {}
  set bits 0
  foreach port [ports_matching {raw_in*}] {
    regexp {\[(\d+)\]} $port - bit
    set stages {}
    set targets [functional_loads [[$block findBTerm $port] getNet]]
    while {[llength $targets] == 1 && [string match *dbITerm* $targets] &&
        [[$targets getMTerm] getName] eq "D" && [llength $stages] < 3} {
      set flop [$targets getInst]
      lappend stages $flop
      set targets [functional_loads [[$flop findITerm Q] getNet]]
    }
    if {[llength $stages] != 2 || [llength $targets] != 1 || ![string match *dbBTerm* $targets] ||
        [$targets getName] ne "raw_out\[$bit\]"} {
      lappend wrong "$port: [llength $stages] stages"
      continue
    }
    incr bits
    if {$bit < 72} {
      set y_range [list [$die yMin] [$sw yMin]]
      set crossing "south ring"
    } else {
      set y_range [list [$sw yMax] [$nw yMin]]
      set crossing "horizontal channel"
    }
    foreach flop $stages part {west east} {
      lassign [$flop getLocation] x y
      set box [$flop getBBox]
      set in_part [expr {$part eq "west" ? [$box xMax] <= $centre_x : [$box xMin] >= $centre_x}]
      if {!$in_part || [$box yMin] < [lindex $y_range 0] || [$box yMax] > [lindex $y_range 1] ||
          [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]} {
        lappend wrong "[$flop getName] outside the $part part of the $crossing"
      }
    }
  }
  verdict [expr {[llength $wrong] == 0 && $bits == 144}] pass_through \
    "$bits of 144 bits with two stages in their crossing [lrange $wrong 0 3]"
}

# Write the verdict
set report $reports/check_$stage.rpt
file delete -force $report
if {$failures > 0} {
  puts "check of $DESIGN at $stage: $failures failed"
  exit 1
}
set channel [open $report w]
puts $channel [join $results \n]
close $channel
puts "check of $DESIGN at $stage: all passed"
