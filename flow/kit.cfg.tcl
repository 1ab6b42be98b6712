# IHP SG13G2 settings

set PLACE_SITE CoreSite
set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Lay Metal1 to Metal5 tracks on the cells' own grid (0.48 um sites, 0.42 um row steps) so that every pin is on a
# track; the technology's own pitches miss it.
set TRACK_LAYERS {Metal1 Metal2 Metal3 Metal4 Metal5}
set TRACK_PITCH_X 0.48
set TRACK_PITCH_Y 0.42

# scan twins
set SCAN_FLOP_PAIRS {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# supply pins
set SRAM_POWER_PINS {VDD! VDDARRAY!}
set SRAM_GROUND_PINS {VSS!}

# spare cells; a tie cell drives at most eight spare inputs, the library's fanout limit
set SPARE_TIE_FANOUT 8
set SPARE_CLUSTER_full {
  sdfrbpq_1 1 slgcp_1 1 inv_2 2 buf_2 1 nand2_1 1 nor2_1 1 a21oi_1 1 o21ai_1 1 xor2_1 1 mux2_1 1 dlygate4sd3_1 1
  antennanp 1
}
set SPARE_PYTHON python3

# trunk repair after routing: the wires of other nets on these layers within the margin of a faulty segment are
# taken up with it
set TRUNK_REPAIR_LAYERS {Metal3 Metal4}
set TRUNK_REPAIR_MARGIN 3.0
