# Clock tree and timing repair

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/trunk_nets.tcl
open_stage 6_dpl
read_constraints
source $::env(EXTRACTION_RULES)

# Lay the level's own trunk where it has one, which names the nets that the tree is built below
set tree_nets {}
set tree_options {}
set level_trunk $::env(FLOW_DIR)/$::env(LEVEL).clock_trunk.tcl
if {[file exists $level_trunk]} {
  source $level_trunk
}
if {[llength $tree_nets] > 0} {
  lappend tree_options -clk_nets $tree_nets
}

# Put a buffer on every switching port, as the electrical sign-off asks
buffer_ports -inputs -outputs

# Keep each port buffer in the fence of the register behind it, if that register has one
fence_buffers

# Keep the trunk above the leaf drivers on Metal4 and Metal5
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock [join $TRUNK_LAYERS -]

# Build the tree; the fanout limit of 8 binds the leaf clusters too
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $CTS_CLUSTER_SIZE -max_slew $CTS_MAX_SLEW -max_skew $CTS_MAX_SKEW \
  -max_sink_slew $CTS_MAX_SINK_SLEW -apply_ndr none {*}$tree_options
report_cts -out_file $reports/cts.rpt

# Balance the level's clock branches where it has a script for that
set level_balance $::env(FLOW_DIR)/$::env(LEVEL).clock_balance.tcl
if {[file exists $level_balance]} {
  source $level_balance
}

# Move the tree's root buffer beside each clock port that the level names
# The router keeps no wide wire on the die edge beside a port (DRT-9919), so a root buffer placed inside the core
# leaves a long narrow run along the edge on the port's net. Beside the port, that net is only a pin entry.
if {[info exists CLOCK_ROOT_PORTS]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach port_name $CLOCK_ROOT_PORTS {
    set bterm [$block findBTerm $port_name]
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "cts: clock port $port_name has [llength $loads] loads after the tree, not its root buffer alone"
    }
    set root [[lindex $loads 0] getInst]
    set width [[$root getMaster] getWidth]
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_y [expr {[$core yMin] + (($port_y - [$core yMin]) / $row_height) * $row_height}]
    if {$port_x >= [$core xMax]} {
      set x [expr {[$core xMax] - $width}]
    } elseif {$port_x <= [$core xMin]} {
      set x [$core xMin]
    } else {
      error "cts: clock port $port_name is not on a left or right edge"
    }
    $root setLocation $x $row_y
    # Give the root the strongest buffer, since it now drives the wire from the edge to the tree
    if {[info exists CLOCK_ROOT_BUFFER]} {
      $root swapMaster [[ord::get_db] findMaster $CLOCK_ROOT_BUFFER]
    }
    set dbu [$block getDbUnitsPerMicron]
    puts "cts: root buffer [$root getName] ([[$root getMaster] getName]) of $port_name moved beside the port, to\
      [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}] um"
  }
  detailed_placement
}

# Give every trunk net the double width and spacing rule
set trunks [trunk_nets]
foreach net $trunks {
  assign_ndr -ndr $TRUNK_RULE -net [$net getName]
}
puts "trunk: [llength $trunks] nets on $TRUNK_RULE"

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 3

# Repair slew, setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
if {[info exists REPAIR_DESIGN_AFTER_TIMING] && $REPAIR_DESIGN_AFTER_TIMING} {
  repair_design
}

# Take the level's own repairs where it has them
set repair_wires -placement
set level_repair $::env(FLOW_DIR)/$::env(LEVEL).repair.tcl
if {[file exists $level_repair]} {
  source $level_repair
}
fence_buffers

# Leave room beside the trunk's own buffers in the regions that the level names
if {[info exists TRUNK_BUFFER_PADDING]} {
  set trunk_buffers {}
  foreach net $trunks {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    if {[clock_region $x $y] in $TRUNK_BUFFER_REGIONS} {
      lappend trunk_buffers [$inst getName]
    }
  }
  set_placement_padding -instances [get_cells $trunk_buffers] -left $TRUNK_BUFFER_PADDING -right $TRUNK_BUFFER_PADDING
  puts "trunk: [llength $trunk_buffers] trunk buffers padded by $TRUNK_BUFFER_PADDING sites"
}
detailed_placement
check_placement -verbose
global_connect

# Report what the repair left
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 7_cts
