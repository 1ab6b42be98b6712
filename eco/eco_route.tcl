# Functional ECO on the routed top

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
puts "== reading $::env(ECO_START)"
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
source $::env(EXTRACTION_RULES)
set block [ord::get_db_block]
set db [ord::get_db]

# Gates and changed pins of the patch, as the netlist comparison wrote them
set eco_beside {}
source $::env(ECO_PATCH)
puts "eco: [llength $eco_gates] gates for [llength $eco_endpoints] changed pins"

# Remember where every cell stands and what it is, for the placement and the report
set start_master [dict create]
set start_status [dict create]
set start_inputs [dict create]
set start_net_names [dict create]
foreach net [$block getNets] {
  dict set start_net_names [$net getName] 1
}
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set start_inputs [list [$inst getName] [[$iterm getMTerm] getName]] [[$iterm getNet] getName]
    }
  }
}

# Take the fill out, so that the new cells find room; it goes back once they stand
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $FILL_CELLS} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco: $fillers fill cells taken out"

# Global routing as the flow sets it, started from the routed nets
foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock [join $TRUNK_LAYERS -]
source $::env(FLOW_DIR)/$::env(LEVEL).global_route.tcl
source $::env(FLOW_DIR)/trunk_nets.tcl
source $::env(TRUNK_ROUTING)
global_route -start_incremental

# Create the new gates, each with its output net, named after the patch's names
proc eco_name {prefix name} {
  return $prefix[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}
set new_nets [dict create]
set new_insts {}
foreach gate $eco_gates {
  lassign $gate name cell pin net inputs
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "eco: no cell $cell for $name"
  }
  set inst [odb::dbInst_create $block $master [eco_name eco_ $name]]
  set output [odb::dbNet_create $block [eco_name eco_net_ $net]]
  [$inst findITerm $pin] connect $output
  dict set new_nets $net $output
  lappend new_insts $inst
}

# A constant gets a tie cell of its own for each pin
set ties 0
proc tie_net {value} {
  set cell [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$value ? "L_HI" : "L_LO"}]
  set inst [odb::dbInst_create $::block [$::db findMaster $cell] "eco_tie$::ties"]
  set net [odb::dbNet_create $::block "eco_tie_net$::ties"]
  incr ::ties
  [$inst findITerm $pin] connect $net
  lappend ::new_insts $inst
  return $net
}

# The net of the layout that a reference of the patch names
proc find_net {reference} {
  lassign $reference kind first second
  switch $kind {
    new { return [dict get $::new_nets $first] }
    constant { return [tie_net $first] }
    port {
      set bterm [$::block findBTerm $first]
      if {$bterm eq "NULL"} { error "eco: no port $first" }
      return [$bterm getNet]
    }
    pin {
      set inst [$::block findInst $first]
      if {$inst eq "NULL"} { error "eco: no instance $first" }
      set net [[$inst findITerm $second] getNet]
      if {$net eq "NULL"} { error "eco: $first/$second has no net" }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

# Connect the inputs of the new gates
set touched [dict create]
foreach gate $eco_gates inst $new_insts {
  foreach input [lindex $gate 4] {
    lassign $input pin reference
    set net [find_net $reference]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
}

# Move each changed pin onto its new cone
set orphans {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [find_net $reference]
  $iterm connect $net
  dict set touched [$net getName] 1
  if {$old ne "NULL"} {
    lappend orphans $old
    dict set touched [$old getName] 1
  }
}

# Sweep the gates that drive nothing now, back through their cones. A net's antenna diodes are no loads.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::ANTENNA_CELL} {
      incr count
    }
  }
  return $count
}
set removed {}
set swept_nets {}
while {[llength $orphans] > 0} {
  set net [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if {[catch {$net getName} name]} {
    continue
  }
  lappend swept_nets $name
  if {[loads $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      lappend drivers $inst
    } elseif {[[$inst getMaster] getName] eq $ANTENNA_CELL} {
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [llength [$inst getITerms]] == 0} {
      continue
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
        incr outputs
      }
    }
    if {$outputs > 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        lappend orphans [$iterm getNet]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] cells swept"
set channel [open $::env(ECO_REPORTS)/removed.txt w]
foreach cell $removed {
  puts $channel [join $cell " "]
}
close $channel

# Keep the repairs to the patch: they may buffer, size and move only the new cells and the nets that the patch
# creates or whose pins it moves. Every other cell and net is marked don't-touch until the routing is done.
foreach net [dict values $new_nets] {
  dict set touched [$net getName] 1
}
foreach name $swept_nets {
  dict set touched $name 1
}
set kept_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $start_master [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept_cells
  }
}
set kept_nets 0
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
set patch_nets [dict keys $touched]
puts "eco: the repairs may change the new cells and [llength $patch_nets] nets; $kept_cells cells and $kept_nets nets\
  are kept as they are"
set channel [open $::env(ECO_REPORTS)/patch_nets.txt w]
puts $channel [join [lsort $patch_nets] "\n"]
close $channel

# Start each new gate at the mean of the cells that it reaches, the gates nearest the old logic first
proc cell_centre {inst} {
  if {![$inst isPlaced]} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set waiting $new_insts
for {set round 0} {$round < 20 && [llength $waiting] > 0} {incr round} {
  set still {}
  foreach inst $waiting {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          set xy [cell_centre [$other getInst]]
          if {[llength $xy] == 2} {
            lappend xs [lindex $xy 0]
            lappend ys [lindex $xy 1]
          }
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend still $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set waiting $still
}
if {[llength $waiting] > 0} {
  error "eco: [llength $waiting] new gates reach no placed pin"
}
global_connect

# Legalize with every cell locked that kept its place and size, so that only new and resized cells move
proc legalize {} {
  set locked 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_master $name] && [dict get $::start_master $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [dict get $::start_status $name]
    }
  }
  check_placement -verbose
  puts "eco: $locked cells kept their places"
}

# Place the new gates among the locked old cells, timing driven, from where they start. The new gates are 3% of
# the free area, so the density bound only keeps them from piling up.
set ECO_PLACE_DENSITY 0.9
estimate_parasitics -placement
report_worst_slack -max -digits 3
foreach inst [$block getInsts] {
  if {[dict exists $start_master [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
global_placement -incremental -timing_driven -density $ECO_PLACE_DENSITY -skip_io
detailed_placement

# Pull each new cell on the worst paths to the middle of its neighbours on the path, so that the patched logic lies
# along the paths that it joins, and not at the mean of side inputs that may lie far off. A cell takes its place from
# the worst path through it, in path order, so that it follows the cells before it that moved in the same round.
# Old cells stay locked, and the round with the best worst slack is kept.
proc new_cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_master [$inst getName]]} {
      lappend places [list $inst {*}[$inst getLocation]]
    }
  }
  return $places
}
proc lock_old_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_master [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc restore_old_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      $inst setPlacementStatus [dict get $::start_status $name]
    }
  }
}
proc straighten_paths {count rounds} {
  estimate_parasitics -placement
  set best_slack [sta::worst_slack -max]
  set best_places [new_cell_places]
  for {set round 0} {$round < $rounds} {incr round} {
    set moved [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
      set insts {}
      foreach point [get_property $path_end points] {
        set cells [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cells] != 1} {
          continue
        }
        set inst [$::block findInst [get_full_name $cells]]
        if {$inst ne "NULL" && ([llength $insts] == 0 || [lindex $insts end] ne $inst)} {
          lappend insts $inst
        }
      }
      for {set i 1} {$i < [llength $insts] - 1} {incr i} {
        set inst [lindex $insts $i]
        if {[dict exists $::start_master [$inst getName]] || [dict exists $moved [$inst getName]]} {
          continue
        }
        lassign [[lindex $insts [expr {$i - 1}]] getLocation] x0 y0
        lassign [[lindex $insts [expr {$i + 1}]] getLocation] x1 y1
        $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        dict set moved [$inst getName] 1
      }
    }
    legalize
    lock_old_cells
    estimate_parasitics -placement
    set slack [sta::worst_slack -max]
    puts "eco: straightening round $round moved [dict size $moved] new cells, worst slack [format %.3f $slack]"
    if {$slack > $best_slack} {
      set best_slack $slack
      set best_places [new_cell_places]
    }
  }
  foreach place $best_places {
    lassign $place inst x y
    $inst setLocation $x $y
  }
  estimate_parasitics -placement
  puts "eco: straightened, worst slack [format %.3f [sta::worst_slack -max]]"
}

# Repair slew, load and timing on estimated wires with the old cells still locked. The repair may rebuild, clone and
# resize the new gates and swap their pins, since the don't-touch marks keep it off every old cell.
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_design
report_worst_slack -max -digits 3
straighten_paths 100 3

# The repair aims at 0.6 ns of setup slack on estimated wires: the flat view of the four partitions and the top
# reads the merge's paths about 0.28 ns worse than the top's sign-off does, and the patch's long new nets read later
# once routed and extracted than estimated here (aimed at 0.4 ns, the drain's hold for its last entry, which runs
# some 900 um, came out up to 0.3 ns later than the rest of the patch's paths)
set ECO_SETUP_MARGIN 0.6
source $::env(ECO_REPAIR)

# A gate of the patch that the rewrite puts beside a routed gate, whose output it reads, stands next to that gate,
# keeps its cell and stays out of the repairs: the routed gate keeps its size, so each micron and each femtofarad
# that the patch adds to its net cost most there
foreach pair $eco_beside {
  lassign $pair gate_name routed_name
  set inst [$block findInst [eco_name eco_ $gate_name]]
  set routed [$block findInst $routed_name]
  if {$inst eq "NULL" || $routed eq "NULL"} {
    error "eco: no cell [eco_name eco_ $gate_name] or $routed_name to stand beside"
  }
  lassign [$routed getLocation] x y
  $inst setLocation [expr {$x + [[$routed getMaster] getWidth]}] $y
  $inst setDoNotTouch 1
  puts "eco: [$inst getName] ([[$inst getMaster] getName]) stands beside $routed_name and keeps its cell"
}
if {[llength $eco_beside] > 0} {
  legalize
  lock_old_cells
  estimate_parasitics -placement
}
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN {*}$eco_repair_options

# The repair may buffer an old net that the patch reads, but it judges the old paths on estimated wires and may put
# their loads behind its buffer. Put every old cell's input that the patch does not move back on its released net, so
# that the repair's buffers drive only the patch's own gates, and take out the buffers that this leaves with no load.
proc restore_old_loads {} {
  set moved_pins {}
  foreach endpoint $::eco_endpoints {
    lappend moved_pins [lrange $endpoint 0 1]
  }
  set restored 0
  dict for {key name} $::start_inputs {
    lassign $key inst_name pin
    if {$key in $moved_pins} {
      continue
    }
    set inst [$::block findInst $inst_name]
    set net [$::block findNet $name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set now [$iterm getNet]
    if {$now ne "NULL" && [$now getName] ne $name} {
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch 1
      dict set ::touched [$now getName] 1
      dict set ::touched $name 1
      incr restored
    }
  }
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$::block getInsts] {
      if {[dict exists $::start_master [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && [loads $net] > 0} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset ::touched [$net getName]
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  puts "eco: $restored inputs of old cells put back on their released nets, $removed new cells left without load taken out"
}
restore_old_loads

# Repair again with every old net marked as well, so that the patch's paths are mended on its own gates and on the
# repair's buffers alone, behind which the old loads no longer stand
foreach net [$block getNets] {
  if {[dict exists $start_net_names [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN {*}$eco_repair_options
estimate_parasitics -placement
report_worst_slack -max -digits 3
restore_old_cells

# Repair hold
estimate_parasitics -placement
repair_timing -hold -hold_margin $HOLD_MARGIN
legalize
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Route again every net whose pins changed or moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_master $name] && [dict get $start_master $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted routed nets opened for routing again"
file delete -force $::env(ECO_REPORTS)/congestion.rpt $::env(ECO_REPORTS)/congestion.rpt.eco \
  $::env(ECO_REPORTS)/congestion_routed_repair.rpt
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt
filler_placement $FILL_CELLS
global_connect

# Route, protect long wires, and route what that changed
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock [join $TRUNK_LAYERS -]
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
set antennas [check_antennas -report_file $::env(ECO_REPORTS)/antenna_first.rpt]
puts "eco: $antennas antenna violations after the first routing"
if {$antennas > 0} {
  remove_fillers
  repair_antennas $ANTENNA_CELL -ratio_margin $ANTENNA_MARGIN
  legalize
  filler_placement $FILL_CELLS
  global_connect
  detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
}

# Repair the patched paths again on extracted wires, which the estimates above read up to 0.4 ns too late on the
# released nets; sign-off reads these paths about 30 ps later than this extraction does. The repair's rounds route
# again and write the router's congestion report over the ECO's own: keep theirs under a name of its own, and the
# ECO's global route's report as congestion.rpt.
set ECO_ROUTED_SETUP_MARGIN 0.45
set congestion $::env(ECO_REPORTS)/congestion.rpt
if {[file exists $congestion]} {
  file rename $congestion $congestion.eco
}
lock_old_cells
eco_repair_routed $ECO_ROUTED_SETUP_MARGIN $HOLD_MARGIN 3
restore_old_cells
if {[file exists $congestion]} {
  file rename -force $congestion $::env(ECO_REPORTS)/congestion_routed_repair.rpt
}
if {[file exists $congestion.eco]} {
  file rename $congestion.eco $congestion
}
set antennas [check_antennas -report_file $::env(ECO_REPORTS)/antenna_repaired.rpt]
puts "eco: $antennas antenna violations after the repair on extracted wires"

# Put plain fill in place of decap cells, as the routing stage does
set decaps {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    lappend decaps $inst
  }
}
foreach inst $decaps {
  odb::dbInst_destroy $inst
}
if {[llength $decaps] > 0} {
  filler_placement $FILL_CELLS
}
set antennas [check_antennas -report_file $::env(ECO_REPORTS)/antenna.rpt]
puts "eco: $antennas antenna violations"
global_connect
report_design_area

# Lift the don't-touch marks
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Write the changed layout
set results $::env(RESULTS_DIR)
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
