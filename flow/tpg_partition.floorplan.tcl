# Partition floorplan

source $::env(FLOW_DIR)/load.tcl
read_kit_lefs
read_verilog $::env(NETLIST)
link_design $DESIGN
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Keep the outline fixed at RTL freeze, and report the utilization inside it
lassign $DIE_AREA die_x0 die_y0 die_width die_height
set core_width [expr {$die_width - 2 * $CORE_MARGIN_X}]
set core_height [expr {$die_height - 2 * $CORE_MARGIN_Y}]
puts [format "core %.2f x %.2f um, outline %.2f x %.2f um, utilization %.2f %%" $core_width $core_height \
  $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $PLACE_SITE -die_area $DIE_AREA \
  -core_area [list $CORE_MARGIN_X $CORE_MARGIN_Y [expr {$die_width - $CORE_MARGIN_X}] \
  [expr {$die_height - $CORE_MARGIN_Y}]]

# Lay the tracks
foreach layer $TRACK_LAYERS {
  make_tracks $layer -x_offset 0 -x_pitch $TRACK_PITCH_X -y_offset 0 -y_pitch $TRACK_PITCH_Y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Place the SRAMs: the first two along the north edge with pins facing south, the others mirrored along the south edge
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set srams [instances_of $SRAM_MASTER]
if {[llength $srams] != 4} {
  error "expected 4 instances of $SRAM_MASTER, found [llength $srams]"
}
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set west_x $core_x0
set east_x [snap [expr {$core_x1 - $sram_width}] $TRACK_PITCH_X]
set north_y [snap [expr {$core_y1 - $sram_height}] $TRACK_PITCH_Y]
set south_y $core_y0
foreach sram $srams x [list $west_x $east_x $west_x $east_x] y [list $north_y $north_y $south_y $south_y] \
    orient {R0 R0 MX MX} {
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orient -exact
  $sram setPlacementStatus FIRM
  puts [format "placed %s at %.2f %.2f %s" [$sram getName] $x $y $orient]
}

# Keep rows out of the SRAM halos
lassign $MACRO_PLACE_HALO halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Place the pins on the two short edges, within the logic band between the SRAM rows
set band_bottom [expr {$core_y0 + $sram_height + $halo_y}]
set band_top [expr {$core_y1 - $sram_height - $halo_y}]
place_edge_pins [ports_matching $OUTER_PINS] left $band_top $band_bottom

# Interleave the exchange ports so that each output faces the matching input of the mirrored neighbour
set exchange {}
set exchange_bits [llength [lsearch -all -regexp [ports_matching {xlo_z_in*}] {\[\d+\]$}]]
for {set bit 0} {$bit < $exchange_bits} {incr bit} {
  lappend exchange "xlo_z_in\[$bit\]" "xhi_z_out\[$bit\]" "xhi_z_in\[$bit\]" "xlo_z_out\[$bit\]"
}
lappend exchange xlo_z_in_valid xhi_z_out_valid xhi_z_in_valid xlo_z_out_valid

# Start the inner edge with the clock, at the corner that faces the array centre
set head [lsearch -all -inline -not -regexp [ports_matching $INNER_HEAD_PINS] {^(clk|rst_n|plane_upper)$}]
place_edge_pins [concat {clk rst_n plane_upper} $head $exchange] right $band_top $band_bottom

# Stop on a port without a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# Keep signals to the level's routing layers
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
save_stage 1_floorplan
