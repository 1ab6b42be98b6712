# Top floorplan

source $::env(FLOW_DIR)/load.tcl
read_kit_lefs
read_verilog $::env(NETLIST)
link_design $DESIGN
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the top's own cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}

# Keep the die fixed at RTL freeze: the partition array with its channels and rings, and the strip above it
set partitions [instances_of $PARTITION_MASTER]
set srams [instances_of $SRAM_MASTER]
if {[llength $partitions] != 4 || [llength $srams] != 2} {
  error "expected 4 instances of $PARTITION_MASTER and 2 of $SRAM_MASTER"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
lassign $MACRO_PLACE_HALO halo_x halo_y

lassign $DIE_AREA die_x0 die_y0 die_width die_height
set array_top [expr {2 * $CHANNEL_WIDTH_Y + 2 * $partition_height}]
set strip_height [expr {$die_height - $array_top}]
if {abs($die_width - (3 * $CHANNEL_WIDTH_X + 2 * $partition_width)) > 0.01} {
  error "the die width $die_width does not hold two partitions of $partition_width um and three channels"
}
if {$strip_height < $sram_height + 2 * $halo_y + $CORE_MARGIN_Y} {
  error "the strip of $strip_height um is lower than the merge SRAMs with their halo"
}
set strip_area [expr {($die_width - 2 * $CORE_MARGIN_X) * ($strip_height - $CORE_MARGIN_Y) \
  - 2 * ($sram_width + 2 * $halo_x) * ($sram_height + $halo_y)}]
puts [format "top cells %.0f um2; die %.2f x %.2f um, strip %.2f um, strip utilization %.1f %%" $cell_area \
  $die_width $die_height $strip_height [expr {100.0 * $cell_area / $strip_area}]]

initialize_floorplan -site $PLACE_SITE -die_area $DIE_AREA \
  -core_area [list $CORE_MARGIN_X $CORE_MARGIN_Y [expr {$die_width - $CORE_MARGIN_X}] \
  [expr {$die_height - $CORE_MARGIN_Y}]]

# Lay the tracks
foreach layer $TRACK_LAYERS {
  make_tracks $layer -x_offset 0 -x_pitch $TRACK_PITCH_X -y_offset 0 -y_pitch $TRACK_PITCH_Y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Place the partitions, mirrored so that their inner edges face the vertical channel
set west_x $CHANNEL_WIDTH_X
set east_x [expr {2 * $CHANNEL_WIDTH_X + $partition_width}]
set south_y $CHANNEL_WIDTH_Y
set north_y [expr {2 * $CHANNEL_WIDTH_Y + $partition_height}]
foreach partition $partitions x [list $west_x $east_x $west_x $east_x] y [list $south_y $south_y $north_y $north_y] \
    orient $PARTITION_ORIENTATIONS {
  place_macro -macro_name [$partition getName] -location [list $x $y] -orientation $orient -exact
  $partition setPlacementStatus FIRM
  puts [format "placed %s at %.2f %.2f %s" [$partition getName] $x $y $orient]
}

# Place the merge SRAMs along the strip's north edge, pins facing south, as a pair over the vertical channel
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set centre_x [expr {$die_width / 2}]
set sram_y [snap [expr {$core_y1 - $sram_height}] $TRACK_PITCH_Y]
set sram_xs [list [snap [expr {$centre_x - $halo_x - $sram_width}] $TRACK_PITCH_X] \
  [snap [expr {$centre_x + $halo_x}] $TRACK_PITCH_X]]
foreach sram $srams x $sram_xs {
  place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation R0 -exact
  $sram setPlacementStatus FIRM
  puts [format "placed %s at %.2f %.2f R0" [$sram getName] $x $sram_y]
}

# Cut rows under the partitions, and keep cells out of the SRAM halos. The rows keep a small distance above and
# below each partition, since a rail closer than that to its edge gets no via up to the straps, and a little at
# the sides of every macro, whose Metal1 obstruction covers its whole outline: a rail or a cell pin's via flush
# with it breaks the Metal1 spacing.
cut_rows -halo_width_x $MACRO_ROW_HALO_X -halo_width_y $PARTITION_ROW_HALO
foreach sram $srams {
  set box [$sram getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - round($halo_x * $dbu)}] \
    [expr {[$box yMin] - round($halo_y * $dbu)}] [expr {[$box xMax] + round($halo_x * $dbu)}] [$box yMax]
}

# Channel and ring boxes, as {x0 y0 x1 y1}
set array_east [expr {$east_x + $partition_width}]
set partition_top [expr {$south_y + $partition_height}]
set strip_y0 $array_top
set west_ring [list $core_x0 $core_y0 $west_x $strip_y0]
set east_ring [list $array_east $core_y0 $core_x1 $strip_y0]
set south_ring [list $west_x $core_y0 $array_east $south_y]
set horizontal_channel [list $west_x $partition_top $array_east $north_y]
set vertical_channel [list [expr {$west_x + $partition_width}] $south_y $east_x $strip_y0]

# Fences in the rings and channels leave a lane free along the partition edge, where repair buffers on the wires
# that pass them can stand
set south_fence_top [expr {$south_y - $FENCE_CLEARANCE_Y}]
set channel_fence_top [expr {$north_y - $FENCE_CLEARANCE_Y}]
set west_fence_east [expr {$west_x - $FENCE_CLEARANCE_X}]
set east_fence_west [expr {$array_east + $FENCE_CLEARANCE_X}]

# Make a fence with its group, which keeps other cells out
proc make_region {name box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  odb::dbGroup_create $region $name
}

# Find the flop whose D pin a net reaches, through buffers
proc flop_behind {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      return $inst
    }
    if {[string match *buf* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          return [flop_behind [$output getNet]]
        }
      }
    }
  }
  return NULL
}

# Find the flops that drive a net, through buffers and up to a number of gates
proc flops_ahead {net gates} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return [list $inst]
    }
    set buffer [string match *buf* [$master getName]]
    if {!$buffer && $gates == 0} {
      return {}
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[flops_ahead [$input getNet] [expr {$buffer ? $gates : $gates - 1}]]
      }
    }
  }
  return $found
}

# Follow a port through its chain of registers, up to the register whose output reaches a partition pin
proc register_chain {port} {
  set chain {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {[set flop [flop_behind $net]] ne "NULL"} {
    lappend chain $flop
    set net [[$flop findITerm Q] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return $chain
      }
    }
  }
  error "$port reaches no partition pin through registers"
}

# Centre of a partition pin, in microns
proc partition_pin {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Span of a partition's pins of one bus along its edge, widened by a margin
proc pin_span {inst pattern margin} {
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lappend ys [lindex [partition_pin $inst [[$iterm getMTerm] getName]] 1]
    }
  }
  set ys [lsort -real $ys]
  list [expr {[lindex $ys 0] - $margin}] [expr {[lindex $ys end] + $margin}]
}

# Place the pass-through halves: bits below PASS_LOW_BITS cross in the south ring, the others in the horizontal
# channel, each with its first stage in the west part and its second in the east part. The south ring's west
# end is left to the first registers of lane 1.
set lane_mouth [expr {$west_x + $LANE_MOUTH_LENGTH}]
set groups [dict create]
foreach {name box} [list \
    low_first [list $lane_mouth $core_y0 [expr {$lane_mouth + $PASS_REACH}] $south_fence_top] \
    low_second [list [expr {$core_x1 - $PASS_REACH}] $core_y0 $array_east $south_fence_top] \
    high_first [list $west_x $partition_top [expr {$core_x0 + $PASS_REACH}] $channel_fence_top] \
    high_second [list [expr {$core_x1 - $PASS_REACH}] $partition_top $array_east $channel_fence_top]] {
  dict set groups $name [make_region pass_$name $box]
}
set staged 0
foreach port [ports_matching {raw_in*}] {
  regexp {\[(\d+)\]} $port - bit
  set half [expr {$bit < $PASS_LOW_BITS ? "low" : "high"}]
  set first [flop_behind [[$block findBTerm $port] getNet]]
  if {$first eq "NULL"} {
    error "$port reaches no register"
  }
  set second [flop_behind [[$first findITerm Q] getNet]]
  if {$second eq "NULL"} {
    error "$port reaches no second register"
  }
  [dict get $groups ${half}_first] addInst $first
  [dict get $groups ${half}_second] addInst $second
  incr staged
}
puts "pass-through: $staged bits, two stages each, in regions"

# Place the lane registers. The register that takes a lane pin and the one that drives the partition's lane
# pins of lanes 0 and 2 stand in the west ring beside those pins. Lane 1 is taken at the south ring's mouth,
# delayed in the south ring ahead of the second pass-through stages, which leaves the ring's middle to the
# buffers of the wires along it, and handed to its partition from the east ring. Lane 3 runs through the strip and
# is handed over from the strip's east corner, since the east ring beside its partition's lane pins is full with
# the hit ports of both eastern partitions.
foreach lane {0 1 2 3} {
  set partition [lindex $partitions $lane]
  set span [pin_span $partition lane_data* $LANE_REGION_MARGIN]
  set side [expr {[lindex [partition_pin $partition {lane_data[0]}] 0] < $centre_x ? "west" : "east"}]
  set ring [expr {$side eq "west" ? [list $core_x0 $west_fence_east] : [list $east_fence_west $core_x1]}]
  if {$lane == 3} {
    set handover [make_region lane3_handover [list [expr {$core_x1 - $HANDOVER_CORNER}] $strip_y0 $core_x1 \
      [expr {$strip_y0 + $HANDOVER_CORNER}]]]
  } else {
    set handover [make_region lane${lane}_handover [list [lindex $ring 0] [lindex $span 0] [lindex $ring 1] \
      [lindex $span 1]]]
  }
  switch $lane {
    1 {
      set intake [make_region lane1_intake [list $core_x0 $core_y0 $lane_mouth $south_fence_top]]
      set delay [make_region lane1_delay [list [expr {$core_x1 - $PASS_REACH - $LANE_DELAY_LENGTH}] $core_y0 \
        [expr {$core_x1 - $PASS_REACH}] $south_fence_top]]
    }
    3 {
      set intake NULL
      set delay NULL
    }
    default {
      set intake $handover
      set delay $handover
    }
  }
  set count 0
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    set chain [register_chain "smp_data\[$bit\]"]
    set last [expr {[llength $chain] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
      set group [expr {$index == $last ? $handover : ($index == 0 ? $intake : $delay)}]
      if {$group ne "NULL"} {
        $group addInst [lindex $chain $index]
        incr count
      }
    }
  }
  puts "lane $lane: $count registers in regions, handed to [$partition getName] from the $side ring"
}

# Keep the edge exchange registers in the vertical channel between the partition pins they join
foreach exchange {u_exchange_u u_exchange_v} partition [list [lindex $partitions 0] [lindex $partitions 2]] {
  set span [pin_span $partition x*_z_* $LANE_REGION_MARGIN]
  set group [make_region $exchange [list [expr {[lindex $vertical_channel 0] + $FENCE_CLEARANCE_X / 2}] \
    [lindex $span 0] [expr {[lindex $vertical_channel 2] - $FENCE_CLEARANCE_X / 2}] [lindex $span 1]]]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "$exchange.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      $group addInst $inst
      incr count
    }
  }
  puts "$exchange: $count registers in the vertical channel"
}

# Cut one box out of others, as {x0 y0 x1 y1}, leaving up to four pieces of each
proc cut_boxes {boxes cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend pieces $box
      continue
    }
    set mx0 [expr {max($x0, $cx0)}]
    set mx1 [expr {min($x1, $cx1)}]
    foreach piece [list [list $x0 $y0 $mx0 $y1] [list $mx1 $y0 $x1 $y1] [list $mx0 $y0 $mx1 $cy0] \
        [list $mx0 $cy1 $mx1 $y1]] {
      lassign $piece px0 py0 px1 py1
      if {$px1 - $px0 > 0.01 && $py1 - $py0 > 0.01} {
        lappend pieces $piece
      }
    }
  }
  return $pieces
}

# Take the read data of the lower partitions at the horizontal channel's mouths, so that it returns through that
# channel and the rings. The vertical channel's north half then carries the configuration buses and the upper
# partitions' read data alone, since it can't take all four partitions' read data beside them.
foreach partition [lrange $partitions 0 1] {
  set side [expr {[lindex [partition_pin $partition cfg_rvalid] 0] < $centre_x ? "west" : "east"}]
  set xs [expr {$side eq "west" ? [list $core_x0 $west_fence_east] : [list $east_fence_west $core_x1]}]
  set group [make_region read_[$partition getName] [list [lindex $xs 0] $north_y [lindex $xs 1] \
    [expr {$north_y + $READ_REGION_LENGTH}]]]
  set count 0
  foreach iterm [$partition getITerms] {
    if {[string match {cfg_r*} [[$iterm getMTerm] getName]] && [$iterm isOutputSignal]} {
      set flop [flop_behind [$iterm getNet]]
      if {$flop eq "NULL"} {
        error "[$iterm getName] reaches no register"
      }
      $group addInst $flop
      incr count
    }
  }
  puts "[$partition getName]: $count read registers in the $side ring at the horizontal channel"
}

# Keep the registers at each merge SRAM's pins right below its halo: those that take its read data, and those
# that drive its address, data, mask and controls through at most two gates. Left free, the placer put one bank's
# read registers beside the SRAM's far side, and their wires crowded round its corner.
foreach sram $srams {
  set box [$sram getBBox]
  set top [expr {[$box yMin] / double($dbu) - $halo_y}]
  set region [odb::dbRegion_create $block pins_[string map {\\ {} [ {} ] {} . _} [$sram getName]]]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [expr {round(($top - $SRAM_REGISTER_DEPTH) * $dbu)}] [$box xMax] \
    [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region [$region getName]]
  set count 0
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set flops [list [flop_behind $net]]
    } else {
      set flops [flops_ahead $net 2]
    }
    foreach flop $flops {
      if {$flop ne "NULL" && [$flop getGroup] eq "NULL"} {
        $group addInst $flop
        incr count
      }
    }
  }
  puts "[$sram getName]: $count registers at its pins"
}

# Keep the rest of the top's logic in the strip: soft blockages over the rings and channels, which the buffers
# that repair adds may still use. The regions above are cut out of them, since the placer counts a soft blockage
# as no room for a region's cells.
set blocked [list $west_ring $east_ring $south_ring $horizontal_channel $vertical_channel]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set blocked [cut_boxes $blocked [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {expr {$value / double($dbu)}}]]
  }
}
foreach box $blocked {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
  $blockage setSoft
}
puts "[llength $blocked] soft blockages over the rings and channels"

# Place the pins
set vertical_channel_x [expr {$CHANNEL_WIDTH_X + $partition_width + $CHANNEL_WIDTH_X / 2}]
set horizontal_channel_y [expr {$CHANNEL_WIDTH_Y + $partition_height + $CHANNEL_WIDTH_Y / 2}]

# Place a list of ports at a pitch, from a start or about a centre
proc place_run {ports edge start {pitch 0}} {
  if {$pitch == 0} {
    set pitch $::PIN_PITCH
  }
  place_edge_pins $ports $edge $start [expr {$start + [llength $ports] * $pitch}]
}
proc place_run_centred {ports edge centre {pitch 0}} {
  if {$pitch == 0} {
    set pitch $::PIN_PITCH
  }
  place_run $ports $edge [expr {$centre - [llength $ports] * $pitch / 2}] $pitch
}

# Place a port level with a partition pin, on the die edge beside it
proc place_beside {port inst pin edge} {
  lassign [partition_pin $inst $pin] x y
  lassign [ord::get_die_area] die_x0 - die_x1
  place_pin -pin_name $port -layer $::IO_PLACER_H -location [list [expr {$edge eq "left" ? $die_x0 : $die_x1}] $y] \
    -force_to_die_boundary
}

# West: lanes 0 and 2 level with their partitions' lane pins, lane 1 with the low raw half at the south ring's
# mouth, the high raw half at the horizontal channel, and lane 3 with the valid and frame marks at the strip
foreach lane {0 2} {
  for {set bit 0} {$bit < 16} {incr bit} {
    place_beside "smp_data\[[expr {16 * $lane + $bit}]\]" [lindex $partitions $lane] "lane_data\[$bit\]" left
  }
}
set lane1 {}
set lane3 {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend lane1 "smp_data\[[expr {16 + $bit}]\]"
  lappend lane3 "smp_data\[[expr {48 + $bit}]\]"
}
set raw_in [ports_matching {raw_in*}]
place_run [concat $lane1 [lrange $raw_in 0 [expr {$PASS_LOW_BITS - 1}]]] left $core_y0 $DENSE_PIN_PITCH
place_run_centred [lrange $raw_in $PASS_LOW_BITS end] left $horizontal_channel_y $DENSE_PIN_PITCH
place_run [concat [ports_matching {smp_valid* smp_first}] $lane3] left [expr {$strip_y0 + $PIN_PITCH}]

# East: raw bus halves level with their inputs, primitive port at the strip's east end
set raw_out [ports_matching {raw_out*}]
place_run [lrange $raw_out 0 [expr {$PASS_LOW_BITS - 1}]] right [expr {$core_y0 + 16 * $DENSE_PIN_PITCH}] \
  $DENSE_PIN_PITCH
place_run_centred [lrange $raw_out $PASS_LOW_BITS end] right $horizontal_channel_y $DENSE_PIN_PITCH
place_run [ports_matching {prim_*}] right [expr {$strip_y0 + $PIN_PITCH}]

# North: AXI beside the merge SRAMs
set axi [ports_matching {s_axi_*}]
place_run $axi top [expr {[lindex $sram_xs 0] - $halo_x - [llength $axi] * $PIN_PITCH}]

# South: clocks and test controls under the vertical channel, the top's chains beside them, and each
# partition's chains below its outer edge
place_run_centred {core_clk core_rst_n scan_clk scan_en test_mode} bottom $vertical_channel_x
proc scan_ports {first last} {
  set ports {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $ports
}
place_run [scan_ports 0 3] bottom [expr {$vertical_channel_x + 10 * $PIN_PITCH}]
place_run [scan_ports 4 7] bottom [expr {$core_x0 + 10 * $PIN_PITCH}]
place_run [scan_ports 12 15] bottom [expr {$core_x0 + 30 * $PIN_PITCH}]
place_run [scan_ports 8 11] bottom [expr {$core_x1 - 20 * $PIN_PITCH}]
place_run [scan_ports 16 19] bottom [expr {$core_x1 - 40 * $PIN_PITCH}]

# Stop on a port without a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# Keep signals to the level's routing layers
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
save_stage 1_floorplan
