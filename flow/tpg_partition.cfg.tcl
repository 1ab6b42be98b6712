# Partition settings

# floorplan
set DESIGN tpg_partition
set DIE_AREA {0 0 1635.84 1028.16}
set CORE_UTILIZATION 52
set CORE_MARGIN_X 4.80
set CORE_MARGIN_Y 3.78
set SRAM_MASTER RM_IHPSG13_2P_256x32_c2_bm_bist
set MACRO_PLACE_HALO {20 20}
set MIN_ROUTING_LAYER Metal1
set MAX_ROUTING_LAYER Metal5
set IO_PLACER_H Metal3
set IO_PLACER_V Metal2

# pins, from north to south on each edge
set OUTER_PINS {hit_* lane_* scan_in* scan_out* scan_en test_mode}
set INNER_HEAD_PINS {clk rst_n plane_upper cfg_*}

# power grid
set PDN_RAIL_WIDTH 0.44
set PDN_STRAP_LAYER TopMetal1
set PDN_STRAP_WIDTH 2.2
set PDN_STRAP_PITCH 75.6
set PDN_STRAP_OFFSET 13.6
set PDN_MACRO_LAYER Metal5
set PDN_MACRO_WIDTH 1.8
set PDN_MACRO_PITCH 12.0
set PDN_MACRO_OFFSET 3.0

# scan
set SCAN_CHAINS 4
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_ENABLE_PORT scan_en
set SCAN_BAND_AXIS y
set SCAN_SYNC_PATTERN *reset_sync*

# placement
set PLACE_DENSITY 0.62
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1

# spare cells: a cluster within SPARE_DISTANCE um of every cell, set SPARE_DISTANCE_MARGIN um closer for the
# legalizer's moves
set SPARE_DISTANCE 100
set SPARE_DISTANCE_MARGIN 2

# clock tree; the slew at register clock pins is held to about 200 ps at the slow corner, which leaves the typical
# corner under the sign-off limit of 150 ps
set CTS_CLUSTER_SIZE 8
set CTS_MAX_SLEW 0.2
set CTS_MAX_SINK_SLEW 0.24
set CTS_MAX_SKEW 0.15
set TRUNK_RULE CLOCK_TRUNK
set CLOCK_ROOT_PORTS {clk}
set CLOCK_ROOT_BUFFER sg13g2_buf_16
set TRUNK_LAYERS {Metal4 Metal5}
set SETUP_MARGIN 0.1
# Hold into the record SRAMs' data pins reads 0.05 ns worse at sign-off than the flow's estimate at the fast corner
set HOLD_MARGIN 0.15

# global routing
set GRT_LAYER_ADJUSTMENTS {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set GRT_ITERATIONS 100
# The ports' stacked vias leave a Metal2 landing of 0.1449 um2 against the rule's 0.144 um2: lengthen each by
# 0.4 um of Metal2 (layer, length, clearance to other wires) to about 0.2 um2
set PIN_LANDING {Metal2 0.4 0.3}
set ANTENNA_CELL sg13g2_antennanp
set ANTENNA_MARGIN 10
set FILL_CELLS {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# trunk report; default-width wire within these reaches of a pin only enters the pin. A clock port lies on the
# die edge between other ports 2.52 um apart, and the router keeps no wide wire there (DRT-9919), so its entry
# reaches over the core margin. Beside a cell pin the router may jog up to four Metal3 tracks (1.92 um) before a
# wide wire can rise from it, so a cell pin's entry reaches 2.5 um, which covers that jog with its line end.
set TRUNK_WIDTH_FACTOR 2
set TRUNK_PIN_REACH 2.5
set TRUNK_PORT_REACH 10.0
