# Top clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [instances_of $PARTITION_MASTER]

# Find the array's channels from the partition outlines
set xs {}
set ys {}
foreach partition $partitions {
  set box [$partition getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
lassign [lsort -integer $xs] west_x - - - - - - array_east
lassign [lsort -integer $ys] south_y - - - - - - array_top
set part0_box [[lindex $partitions 0] getBBox]
set part2_box [[lindex $partitions 2] getBBox]
set part1_box [[lindex $partitions 1] getBBox]
set channel_x [expr {([$part0_box xMax] + [$part1_box xMin]) / 2}]
set channel_y [expr {([$part0_box yMax] + [$part2_box yMin]) / 2}]
set core [$block getCoreArea]

# Drop the repair buffers of the placement stages. Placement moved them out of the channels with the soft
# blockages, so long nets along a channel were buffered through the strip; repair after the tree buffers them
# again where they run.
remove_buffers

# Region of a cell location, by the ring or channel that holds it
proc clock_region {x y} {
  if {$y >= $::array_top} { return strip }
  if {$x < $::west_x} { return west }
  if {$x >= $::array_east} { return east }
  if {$y < $::south_y} { return south }
  if {abs($x - $::channel_x) < abs($y - $::channel_y)} { return vertical }
  return horizontal
}

# Put a trunk buffer at a place, driven by a net, and return the net that it drives
proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::TRUNK_BUFFER] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block "${name}_net"]
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set_dont_touch $name
  return $output
}

# Lay the core reset like the clock: the synchronizer and the reset's driver at the array centre, and a buffer
# for each region's loads, which repair then buffers within the region. Left to repair alone, the reset became one
# chain of buffers across the die, and its release missed recovery at the far end.
set reset [[[lindex $partitions 0] findITerm rst_n] getNet]
set reset_cells {}
foreach iterm [$reset getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend reset_cells [$iterm getInst]
  }
}
foreach inst [$block getInsts] {
  if {[string match $CORE_RESET_SYNC [$inst getName]]} {
    lappend reset_cells $inst
  }
}
foreach inst $reset_cells {
  $inst setLocation $channel_x [expr {$channel_y - round(5.0 * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Put a net's loads on a trunk from the array centre: a buffer for each region's loads, which repair then buffers
# within the region
proc region_trunk {source prefix} {
  set loads [dict create]
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set region [clock_region $x $y]
    if {[[$inst getMaster] getName] eq $::PARTITION_MASTER} {
      set region partitions
    } elseif {$region eq "strip"} {
      set region strip_[lindex {west centre east} [expr {min(2, 3 * $x / [$::core xMax])}]]
    }
    dict lappend loads $region $iterm
  }
  set centre [trunk_buffer ${prefix}_trunk_centre $::channel_x $::channel_y $source]
  set taps [dict create partitions $centre]
  dict set taps vertical [trunk_buffer ${prefix}_tap_vertical $::channel_x $::channel_y $centre]
  dict set taps horizontal [trunk_buffer ${prefix}_tap_horizontal $::channel_x $::channel_y $centre]
  dict set taps south [trunk_buffer ${prefix}_tap_south $::channel_x [expr {$::south_y + 30 * $::dbu}] $centre]
  set upper [trunk_buffer ${prefix}_trunk_upper $::channel_x [expr {$::array_top + 5 * $::dbu}] $centre]
  set strip_width [expr {[$::core xMax] - [$::core xMin]}]
  foreach part {west centre east} share {0.17 0.5 0.83} {
    dict set taps strip_$part [trunk_buffer ${prefix}_tap_strip_$part \
      [expr {[$::core xMin] + $share * $strip_width}] [expr {$::array_top + 30 * $::dbu}] $upper]
  }
  dict set taps west [trunk_buffer ${prefix}_tap_west [expr {[$::core xMin] + 15 * $::dbu}] $::channel_y \
    [dict get $taps horizontal]]
  dict set taps east [trunk_buffer ${prefix}_tap_east [expr {[$::core xMax] - 15 * $::dbu}] $::channel_y \
    [dict get $taps horizontal]]
  foreach region [dict keys $loads] {
    set tap [dict get $taps $region]
    foreach iterm [dict get $loads $region] {
      $iterm disconnect
      $iterm connect $tap
    }
    puts [format "%s trunk: %-12s %5d loads on %s" $prefix $region [llength [dict get $loads $region]] \
      [$tap getName]]
  }
}
region_trunk $reset reset

# Lay the scan enable on a trunk of its own, from its port at the foot of the vertical channel. Left to repair, the
# enable's tree ran up to 17 branches of buffers side by side through the vertical channel to the strip.
region_trunk [[$block findBTerm $SCAN_ENABLE_PORT] getNet] scan_enable

# Take each clock root from the output of its clock multiplexer
proc mux_output {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  error "no clock multiplexer matches $pattern"
}
set root [mux_output $CORE_CLOCK_MUX]
set mux [[lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]

# Collect the root's sinks by region before the trunk takes them
set sinks [dict create]
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $PARTITION_MASTER} {
    dict lappend sinks partition_[lsearch $partitions $inst] $iterm
  } else {
    lassign [$inst getLocation] x y
    set region [clock_region $x $y]
    if {$region in {west east}} {
      append region [expr {$y < $channel_y ? "_south" : "_north"}]
    } elseif {$region eq "south"} {
      append region [expr {$x < $channel_x ? "_west" : "_east"}]
    }
    dict lappend sinks $region $iterm
  }
}

# Move the multiplexer into the foot of the vertical channel above the clock port, clear of the south ring, whose
# rows the wires along the ring need at the crossing
set bottom [expr {$south_y + round(15.0 * $dbu)}]
$mux setLocation [expr {$channel_x - round(10.0 * $dbu)}] $bottom
$mux setPlacementStatus PLACED
set_dont_touch [$mux getName]

# Run the trunk up the vertical channel to the array centre, on to the strip and out along the horizontal
# channel to the rings, with a repeater halfway on each long leg. Each ring has a tap for each half, which keeps
# the branches below a tap within the fanout limit.
set taps [dict create]
set inset [expr {round(15.0 * $dbu)}]
foreach half {west east} {
  dict set taps south_$half [trunk_buffer clock_tap_south_$half $channel_x [expr {$bottom + 5 * $dbu}] $root]
}
set lower [trunk_buffer clock_trunk_lower $channel_x [expr {($south_y + $channel_y) / 2}] $root]
set centre [trunk_buffer clock_trunk_centre $channel_x $channel_y $lower]
# Each partition's clock pin has a tap of its own beside it, since inside the partition the pin drives three
# cells, and one tap for all four partitions would drive twelve
set partition_trunk [trunk_buffer clock_trunk_partitions $channel_x $channel_y $centre]
foreach partition $partitions {
  set index [lsearch $partitions $partition]
  set pin_box [[$partition findITerm clk] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  dict set taps partition_$index [trunk_buffer clock_tap_partition_$index $channel_x $pin_y $partition_trunk]
}
dict set taps horizontal [trunk_buffer clock_tap_horizontal $channel_x $channel_y $centre]
dict set taps vertical [trunk_buffer clock_tap_vertical $channel_x $channel_y $centre]
set upper [trunk_buffer clock_trunk_upper $channel_x [expr {($channel_y + $array_top) / 2}] $centre]
dict set taps strip [trunk_buffer clock_tap_strip $channel_x [expr {$array_top + $inset}] $upper]
set west [trunk_buffer clock_trunk_west [expr {($west_x + $channel_x) / 2}] $channel_y $centre]
foreach half {south north} {
  dict set taps west_$half [trunk_buffer clock_tap_west_$half [expr {[$core xMin] + $inset}] $channel_y $west]
}
set east [trunk_buffer clock_trunk_east [expr {($channel_x + $array_east) / 2}] $channel_y $centre]
foreach half {south north} {
  dict set taps east_$half [trunk_buffer clock_tap_east_$half [expr {[$core xMax] - $inset}] $channel_y $east]
}

# Hang each region's sinks on its tap. The tree builder gives a tap with a few dozen sinks no leaf buffers,
# since one strong tap can drive them within the slew limit, but not within the fanout limit; the leaves of
# such a region are laid here instead, in runs of neighbours along its channel.
set leaf_master [[ord::get_db] findMaster $LEAF_BUFFER]
set tree_nets {}
foreach region [dict keys $sinks] {
  set tap [dict get $taps $region]
  set region_sinks [dict get $sinks $region]
  set count [llength $region_sinks]
  set partition_region [string match partition_* $region]
  if {$partition_region || $count <= $CTS_CLUSTER_SIZE * $CTS_CLUSTER_SIZE} {
    set places {}
    foreach iterm $region_sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend places [list $iterm $x $y]
    }
    set axis [expr {$region in {vertical west_south west_north east_south east_north} ? 2 : 1}]
    set places [lsort -integer -index $axis $places]
    set leaves 0
    for {set first 0} {$first < $count} {incr first $CTS_CLUSTER_SIZE} {
      set run [lrange $places $first [expr {$first + $CTS_CLUSTER_SIZE - 1}]]
      if {$partition_region} {
        set net $tap
      } else {
        set x [expr {round([tcl::mathop::+ {*}[lmap place $run {lindex $place 1}]] / double([llength $run]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap place $run {lindex $place 2}]] / double([llength $run]))}]
        set leaf [odb::dbInst_create $block $leaf_master "clock_leaf_${region}_$leaves"]
        [$leaf findITerm A] connect $tap
        set net [odb::dbNet_create $block "clock_leaf_${region}_${leaves}_net"]
        [$leaf findITerm X] connect $net
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        incr leaves
      }
      foreach place $run {
        [lindex $place 0] disconnect
        [lindex $place 0] connect $net
      }
    }
  } else {
    foreach iterm $region_sinks {
      $iterm disconnect
      $iterm connect $tap
    }
    lappend tree_nets [$tap getName]
    set leaves "the tree builder's"
  }
  puts [format "clock trunk: %-12s %5d sinks on %s, leaves: %s" $region $count [$tap getName] $leaves]
}

# Build the AXI clock's tree from its own root as usual
lappend tree_nets [[mux_output $AXI_CLOCK_MUX] getName]
puts "clock trunk: trees below [join $tree_nets {, }]"
