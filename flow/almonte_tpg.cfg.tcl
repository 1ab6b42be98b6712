# Top settings

# floorplan
set DESIGN almonte_tpg
set DIE_AREA {0 0 3391.20 2570.82}
set PARTITION_MASTER tpg_partition
set PARTITION_ORIENTATIONS {R0 MY MX R180}
set CHANNEL_WIDTH_X 39.84
set CHANNEL_WIDTH_Y 39.90
set CORE_MARGIN_X 4.80
set CORE_MARGIN_Y 3.78
set SRAM_MASTER RM_IHPSG13_1P_512x64_c2_bm_bist
set MACRO_PLACE_HALO {20 30}
set PARTITION_ROW_HALO 2.52
set MACRO_ROW_HALO_X 0.96
set MIN_ROUTING_LAYER Metal1
set MAX_ROUTING_LAYER Metal5
set IO_PLACER_H Metal3
set IO_PLACER_V Metal2
set PIN_PITCH 2.52
set DENSE_PIN_PITCH 0.84

# pass-through stages, within this distance of their own die edge
set PASS_LOW_BITS 72
set PASS_REACH 700.0

# lane registers: lane 1's first stage in the south ring's west end, the others within this margin of their
# partition's lane pins
set LANE_MOUTH_LENGTH 120.0
set LANE_DELAY_LENGTH 500.0
set LANE_REGION_MARGIN 20.0
set FENCE_CLEARANCE_X 9.6
set FENCE_CLEARANCE_Y 7.56
set READ_REGION_LENGTH 120.0
set HANDOVER_CORNER 60.0
set SRAM_REGISTER_DEPTH 40.0

# power grid
set PDN_RAIL_WIDTH 0.44
set PDN_ROW_STRAP_LAYER TopMetal1
set PDN_ROW_STRAP_WIDTH 2.2
set PDN_ROW_STRAP_PITCH 30.0
set PDN_ROW_STRAP_SPACING 1.64
set PDN_STRAP_LAYER TopMetal2
set PDN_STRAP_WIDTH 5.0
set PDN_STRAP_PITCH 30.0
set PDN_STRAP_OFFSET 10.0
# One cut column from each rail up to a row strap, on the tracks of the upright layers: a row strap then takes one
# Metal2 and one Metal4 track, where five cuts took five
set PDN_RAIL_VIA_COLUMNS 1
set PDN_RAIL_VIA_TRACK_LAYERS {Metal2 Metal4}
set PDN_CHANNEL_BUS_LAYER Metal2
set PDN_MACRO_LAYER Metal5
set PDN_MACRO_WIDTH 1.8
set PDN_MACRO_PITCH 12.0
set PDN_MACRO_OFFSET 3.0

# scan
set SCAN_CHAINS 4
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_ENABLE_PORT scan_en
set SCAN_BAND_AXIS x
set SCAN_SYNC_PATTERN *reset_sync*
# Chains run row by row in rows this tall, so that the registers in a ring or channel are chained along it
set SCAN_ROW_PITCH 40.0

# placement
set PLACE_DENSITY 0.55
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1

# spare cells: full clusters in the strip and ring clusters below it, in the rings and channels
set SPARE_DISTANCE 160
set SPARE_DISTANCE_MARGIN 2
set SPARE_RINGS 1
# The ring clusters hold no clock gate, compare or second qualifier: the rings and channels carry pipeline stages
set SPARE_CLUSTER_ring {
  sdfrbpq_1 1 inv_2 2 nand2_1 1 nor2_1 1 a21oi_1 1 mux2_1 1 dlygate4sd3_1 1 antennanp 1
}
# Points every 100 um along long nets count as cells, for the repeaters that repair puts along the channels
set SPARE_NET_STEP 100

# clock tree; the slew at register clock pins is held to about 200 ps at the slow corner, which leaves the typical
# corner under the sign-off limit of 150 ps
set CTS_CLUSTER_SIZE 8
set CTS_MAX_SLEW 0.2
set CTS_MAX_SINK_SLEW 0.24
set CTS_MAX_SKEW 0.15
# Sites kept free beside each buffer that drives a trunk net in the rings and channels. Packed there among other
# clock buffers or the pass-through registers, such a buffer's input found no Metal4 track above it for its
# double-width trunk, which then reached it over 2.4 um of Metal3. The strip's trunk buffers are left as they are,
# where padding moved the merge's cells and cost 74 ps of setup.
set TRUNK_BUFFER_PADDING 2
set TRUNK_BUFFER_REGIONS {west east south vertical horizontal}
set LEAF_BUFFER sg13g2_buf_8
set CORE_CLOCK_MUX u_core_clock_mux*
set AXI_CLOCK_MUX u_axi_clock_mux*
set CORE_RESET_SYNC u_core_reset_sync*
set TRUNK_BUFFER sg13g2_buf_16
set TRUNK_RULE CLOCK_TRUNK
set TRUNK_LAYERS {Metal4 Metal5}
# Taps whose registers are delayed to the partitions' mean arrival, by buffers in chain behind the tap
set BALANCE_TAPS {clock_tap_strip clock_tap_south_west clock_tap_south_east clock_tap_horizontal clock_tap_vertical
  clock_tap_west_south clock_tap_west_north clock_tap_east_south clock_tap_east_north}
set BALANCE_BUFFER sg13g2_buf_4
set BALANCE_MAX_STAGES 16
set BALANCE_SCENE slow
# Setup is to stay at +0.40 ns or more at sign-off, which read the merge store's worst paths 0.11 to 0.19 ns under
# the flow's own extraction, so the repair aims at 0.65 ns
set SETUP_MARGIN 0.65
# Repair slew and load once more after timing repair, whose setup pass takes out buffers that the long wires
# along the channels need
set REPAIR_DESIGN_AFTER_TIMING 1
# Hold is to stay at +0.05 ns or more at sign-off, whose fast corner read a scan hop from the vertical channel's
# registers into the strip's 0.08 ns under the flow's own extraction (the strip's trunk nets load more there)
set HOLD_MARGIN 0.2
# Hold margin of the AXI outputs in shift mode, for the flat view's later clock reference; the same margin on every
# output, the pass-through's 144 among them, overflowed global routing with hold buffers
set SHIFT_OUTPUT_HOLD_MARGIN 0.3
set SHIFT_OUTPUT_HOLD_PORTS {s_axi_*}
# Slew and load margins of the repair pass with the scan enable and test mode free; at 35% two repair buffers, each
# on a wire that global routing took round the south ring, still read 1.216 and 1.272 ns of slew at sign-off
set CASE_SLEW_MARGIN 50
set CASE_CAP_MARGIN 15

# global routing
# The layer adjustments are those of the rings and channels, which hold few cells; the strip keeps a reserve for
# its cells' pins on Metal2 and Metal3 as a region adjustment. At the partition's 0.65 and 0.5 the strip's own
# wires spilled along the die's top edge over the merge SRAMs, where only Metal5 is free.
set GRT_LAYER_ADJUSTMENTS {Metal2 0.0 Metal3 0.1 Metal4 0.0 Metal5 0.05}
set GRT_STRIP_ADJUSTMENTS {Metal2 0.5 Metal3 0.4}
set GRT_STRIP_OFFSET 15.0
set GRT_ITERATIONS 100
set ANTENNA_CELL sg13g2_antennanp
set ANTENNA_MARGIN 10
set FILL_CELLS {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Diodes beside the partition pins, whose abstract can understate the gate area behind them; the offset puts an
# input's diode into the channel outside the partition edge
set BLOCK_ANTENNA_MASTERS {tpg_partition}
set BLOCK_ANTENNA_OFFSET 4.0

# trunk report; default-width wire within these reaches of a pin only enters the pin. A clock port lies on the
# die edge between other ports 2.52 um apart, and the router keeps no wide wire there (DRT-9919), so its entry
# reaches over the core margin. Beside a cell pin the router may jog up to four Metal3 tracks (1.92 um) before a
# wide wire can rise from it, so a cell pin's entry reaches 2.5 um, which covers that jog with its line end.
set TRUNK_WIDTH_FACTOR 2
set TRUNK_PIN_REACH 2.5
set TRUNK_PORT_REACH 10.0
