# Scan chain stitching

source $::env(FLOW_DIR)/load.tcl
open_stage 4_gpl
read_constraints
set block [ord::get_db_block]

# Centre of a port's pin, as {x y} in database units
proc pin_centre {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net on an output pin, made if the pin has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove a cell left without loads, and the cells that fed only it
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" &&
        ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  puts "removing [$inst getName] ([[$inst getMaster] getName]), which fed only a scan output"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      remove_unloaded [[lindex [$net getITerms] 0] getInst]
    }
  }
}

# Order flops {flop along across} row by row along the band, in rows of SCAN_ROW_PITCH, and back and forth across
# it within each row; direction 1 runs the rows upward, -1 downward
proc snake {members direction} {
  set pitch [expr {round($::SCAN_ROW_PITCH * [$::block getDbUnitsPerMicron])}]
  set keyed {}
  foreach member $members {
    lassign $member flop along across
    set row [expr {$along / $pitch}]
    set sweep [expr {$row % 2 == 0 ? $across : -$across}]
    lappend keyed [list $member [expr {$direction * $row}] $sweep]
  }
  lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}
}

# Collect the scan flops as {flop along across}, along the run of the chains and across their bands
set scan_masters [dict values $SCAN_FLOP_PAIRS]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$SCAN_BAND_AXIS eq "y"} {
    lappend flops [list $inst $x $y]
  } else {
    lappend flops [list $inst $y $x]
  }
}
set flops [lsort -integer -index 2 $flops]
set flop_count [llength $flops]
puts "stitching $flop_count scan flops into $SCAN_CHAINS chains"

# Give the chains to bands in the order of their scan inputs across the bands
set axis [expr {$SCAN_BAND_AXIS eq "y" ? 1 : 0}]
set chains {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  lappend chains [list $chain [lindex [pin_centre "$SCAN_IN_PORT\[$chain\]"] $axis]]
}
set chains [lsort -integer -index 1 $chains]

# Write the order of each chain from its scan input, with instance names as the netlist's escaped identifiers
# spell them
set order_file [open $results/scan_chains.txt w]
puts $order_file "# chain position instance"
set first 0
set band 0
foreach entry $chains {
  set chain [lindex $entry 0]
  set in_port "$SCAN_IN_PORT\[$chain\]"
  set out_port "$SCAN_OUT_PORT\[$chain\]"

  # Take an equal share of the flops, band by band
  set last [expr {($band + 1) * $flop_count / $SCAN_CHAINS}]
  set members [lrange $flops $first [expr {$last - 1}]]
  set first $last
  incr band

  # Run out along the half of the band beside the scan input, and back along the other half
  set half [expr {[llength $members] / 2}]
  set lower [lrange $members 0 [expr {$half - 1}]]
  set upper [lrange $members $half end]
  if {[lindex [pin_centre $in_port] $axis] >= [lindex [pin_centre $out_port] $axis]} {
    set outward $upper
    set homeward $lower
  } else {
    set outward $lower
    set homeward $upper
  }
  if {[info exists SCAN_ROW_PITCH]} {
    set order [concat [snake $outward 1] [snake $homeward -1]]
  } else {
    set order [concat [lsort -integer -index 1 $outward] [lsort -integer -decreasing -index 1 $homeward]]
  }
  set order [lmap member $order {lindex $member 0}]

  # End no chain on a synchronizer, whose first stage would then be observed through an untimed crossing
  set tail [expr {[llength $order] - 1}]
  while {$tail > 0 && [string match $SCAN_SYNC_PATTERN [[lindex $order $tail] getName]]} {
    incr tail -1
  }
  if {$tail < 0 || [string match $SCAN_SYNC_PATTERN [[lindex $order $tail] getName]]} {
    error "chain $chain has no flop outside the synchronizers"
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

  # Connect scan input, flops and scan output
  set in_bterm [$block findBTerm $in_port]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $in_port]
    $in_bterm connect $net
  }
  set position 0
  foreach flop $order {
    [$flop findITerm SCD] connect $net
    set net [output_net $flop Q]
    puts $order_file "$chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  set out_bterm [$block findBTerm $out_port]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      remove_unloaded [$iterm getInst]
    }
  }
  # Rename a tie net left with the port's name, or its parasitics would be read onto the port's new net
  set left [$block findNet $out_port]
  if {$left ne "NULL" && [llength [$left getBTerms]] == 0} {
    $left rename "scan_out_tie_$chain"
  }
  puts "chain $chain: $in_port -> [llength $order] flops -> $out_port"
}
close $order_file

# Buffer the scan enable and every other net over its fanout limit
estimate_parasitics -placement
repair_design
set enable_loads [llength [[[$block findBTerm $SCAN_ENABLE_PORT] getNet] getITerms]]
puts "$SCAN_ENABLE_PORT drives $enable_loads pins after buffering"
save_stage 5_stitch
