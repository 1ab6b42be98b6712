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

# Size the die: the partition array with its channels and rings, and the strip above it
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

set die_width [expr {3 * $CHANNEL_WIDTH_X + 2 * $partition_width}]
set array_top [expr {2 * $CHANNEL_WIDTH_Y + 2 * $partition_height}]

# Give the strip room for the top's cells beside and below the merge SRAMs, and at least the SRAMs and a band
# of logic as tall as their halo
set strip_core_width [expr {$die_width - 2 * $CORE_MARGIN_X}]
set sram_keepout [expr {2 * ($sram_width + 2 * $halo_x) * ($sram_height + $halo_y)}]
set strip_height [expr {($cell_area * 100.0 / $STRIP_UTILIZATION + $sram_keepout) / $strip_core_width + $CORE_MARGIN_Y}]
set strip_height [expr {max($strip_height, $sram_height + 2 * $halo_y + $CORE_MARGIN_Y)}]
set strip_height [expr {ceil($strip_height / 3.78) * 3.78}]
set die_height [expr {$array_top + $strip_height}]
puts [format "top cells %.0f um2; die %.2f x %.2f um, strip %.2f um" $cell_area $die_width $die_height $strip_height]

initialize_floorplan -site $PLACE_SITE -die_area [list 0 0 $die_width $die_height] \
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
# below each partition, since a rail closer than that to its edge gets no via up to the straps.
cut_rows -halo_width_x 0 -halo_width_y $PARTITION_ROW_HALO
foreach sram $srams {
  set box [$sram getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - round($halo_x * $dbu)}] \
    [expr {[$box yMin] - round($halo_y * $dbu)}] [expr {[$box xMax] + round($halo_x * $dbu)}] [$box yMax]
}

# Place the pass-through halves: bits below PASS_LOW_BITS cross in the south ring, the others in the horizontal
# channel, each with its first stage in the west part and its second in the east part
set ring [list $core_y0 $south_y]
set channel [list [expr {$south_y + $partition_height}] $north_y]
set west_part [list $core_x0 [expr {$core_x0 + $PASS_REACH}]]
set east_part [list [expr {$core_x1 - $PASS_REACH}] $core_x1]

# Make a placement region with its group
proc make_region {name xs ys} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region [expr {round([lindex $xs 0] * $dbu)}] [expr {round([lindex $ys 0] * $dbu)}] \
    [expr {round([lindex $xs 1] * $dbu)}] [expr {round([lindex $ys 1] * $dbu)}]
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

# Hold each stage of each half in its region, found from the raw_in ports along the data path
set groups [dict create]
foreach {name xs ys} [list low_first $west_part $ring low_second $east_part $ring \
    high_first $west_part $channel high_second $east_part $channel] {
  dict set groups $name [make_region pass_$name $xs $ys]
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

# Place the pins
set strip_y0 $array_top
set vertical_channel_x [expr {$CHANNEL_WIDTH_X + $partition_width + $CHANNEL_WIDTH_X / 2}]
set horizontal_channel_y [expr {$CHANNEL_WIDTH_Y + $partition_height + $CHANNEL_WIDTH_Y / 2}]

# Place a list of ports at the pin pitch, from a start or about a centre
proc place_run {ports edge start} {
  place_edge_pins $ports $edge $start [expr {$start + [llength $ports] * $::PIN_PITCH}]
}
proc place_run_centred {ports edge centre} {
  place_run $ports $edge [expr {$centre - [llength $ports] * $::PIN_PITCH / 2}]
}

# West: raw bus halves at their crossings, sample lanes in the strip
set raw_in [ports_matching {raw_in*}]
place_run [lrange $raw_in 0 [expr {$PASS_LOW_BITS - 1}]] left $core_y0
place_run_centred [lrange $raw_in $PASS_LOW_BITS end] left $horizontal_channel_y
place_run [ports_matching {smp_*}] left $strip_y0

# East: raw bus halves level with their inputs, primitive port at the strip's east end
set raw_out [ports_matching {raw_out*}]
place_run [lrange $raw_out 0 [expr {$PASS_LOW_BITS - 1}]] right $core_y0
place_run_centred [lrange $raw_out $PASS_LOW_BITS end] right $horizontal_channel_y
place_run [ports_matching {prim_*}] right $strip_y0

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
