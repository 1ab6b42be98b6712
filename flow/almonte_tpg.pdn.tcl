# Top power grid

source $::env(FLOW_DIR)/load.tcl
open_stage 2_scan_swap

# Connect the cell, SRAM and partition supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
foreach pin $SRAM_POWER_PINS {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern "^$pin\$" -power
}
foreach pin $SRAM_GROUND_PINS {
  add_global_connection -net VSS -inst_pattern .* -pin_pattern "^$pin\$" -ground
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the vertical channel between the partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach partition [instances_of $PARTITION_MASTER] {
  set box [$partition getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
lassign [lsort -integer $xs] - - - channel_x0 channel_x1
lassign [lsort -integer $ys] channel_y0 - - - - - - channel_y1

# Stand one pair of row straps at the vertical channel's west side, on tracks
# Cells can't sit over the channel's Metal2 buses below, so the pair keeps to one side of the channel and leaves its
# rows one stretch wide enough for the exchange registers' scan flops. The grid leaves out a strap within a
# TopMetal1 pitch of a partition, so the pair stands a strap pitch and a TopMetal1 pitch west of the east
# partitions, where the next pair falls.
set track [expr {round($TRACK_PITCH_X * $dbu)}]
set pitch [expr {round($PDN_ROW_STRAP_PITCH * $dbu)}]
set strap_layer [[ord::get_db_tech] findLayer $PDN_ROW_STRAP_LAYER]
set ground_x [expr {$channel_x1 - $pitch - [$strap_layer getPitch] - round($PDN_ROW_STRAP_WIDTH * $dbu / 2)}]
set ground_x [expr {($ground_x / $track + 1) * $track}]
set power_x [expr {$ground_x + round(($PDN_ROW_STRAP_WIDTH + $PDN_ROW_STRAP_SPACING) * $dbu)}]
lassign [ord::get_core_area] core_x0
set row_strap_offset [expr {(($ground_x - round($core_x0 * $dbu)) % $pitch) / double($dbu)}]
puts [format "row straps: ground at x %.2f um, power at x %.2f um, offset %.2f um" [expr {$ground_x / double($dbu)}] \
  [expr {$power_x / double($dbu)}] $row_strap_offset]

# Build the core grid: rails, row straps in the strip and channels, and the top straps that are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_STRAP_LAYER
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer $PDN_ROW_STRAP_LAYER -width $PDN_ROW_STRAP_WIDTH -pitch $PDN_ROW_STRAP_PITCH \
  -spacing $PDN_ROW_STRAP_SPACING -offset $row_strap_offset
add_pdn_stripe -grid core -layer $PDN_STRAP_LAYER -width $PDN_STRAP_WIDTH -pitch $PDN_STRAP_PITCH \
  -offset $PDN_STRAP_OFFSET
add_pdn_connect -grid core -layers [list Metal1 $PDN_ROW_STRAP_LAYER] -max_columns $PDN_RAIL_VIA_COLUMNS \
  -ongrid $PDN_RAIL_VIA_TRACK_LAYERS
add_pdn_connect -grid core -layers [list $PDN_ROW_STRAP_LAYER $PDN_STRAP_LAYER]

# Join the partitions' own straps from above
define_pdn_grid -name partition -macro -cells $PARTITION_MASTER -voltage_domains CORE
add_pdn_connect -grid partition -layers [list $PDN_ROW_STRAP_LAYER $PDN_STRAP_LAYER]

# Cross the merge SRAMs' Metal4 supply pins with straps
define_pdn_grid -name sram -macro -cells $SRAM_MASTER -voltage_domains CORE
add_pdn_stripe -grid sram -layer $PDN_MACRO_LAYER -width $PDN_MACRO_WIDTH -pitch $PDN_MACRO_PITCH \
  -offset $PDN_MACRO_OFFSET
add_pdn_connect -grid sram -layers [list Metal4 $PDN_MACRO_LAYER]
add_pdn_connect -grid sram -layers [list $PDN_MACRO_LAYER $PDN_ROW_STRAP_LAYER]

pdngen

# Join the rail vias of the pair's columns along the vertical channel
# The trunk drivers at the array centre draw about 0.13 mA from one rail, which a stack of single cuts (about 80 ohm)
# drops by 0.9% of the supply. A Metal2 bus along each column, on the track that its vias already take, shares
# that current among the stacks of the neighbouring rails of the same net.
set bus_layer [[ord::get_db_tech] findLayer $PDN_CHANNEL_BUS_LAYER]
set half_width [expr {[$bus_layer getWidth] / 2}]
foreach net_name {VSS VDD} x [list $ground_x $power_x] {
  set net [$block findNet $net_name]
  set ys {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      lassign [$box getViaXY] via_x y
      if {[[$via getTopLayer] getName] eq $PDN_CHANNEL_BUS_LAYER && $via_x == $x && $y > $channel_y0 && $y < $channel_y1} {
        lappend ys $y
      }
    }
  }
  if {[llength $ys] < 2} {
    error "the $net_name column at x [expr {$x / double($dbu)}] um has [llength $ys] rail vias in the vertical channel"
  }
  set ys [lsort -integer $ys]
  odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $bus_layer [expr {$x - $half_width}] [lindex $ys 0] \
    [expr {$x + $half_width}] [lindex $ys end] STRIPE
  puts [format "%s: %s bus at x %.2f um over %d rail vias" $net_name $PDN_CHANNEL_BUS_LAYER [expr {$x / double($dbu)}] \
    [llength $ys]]
}

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
