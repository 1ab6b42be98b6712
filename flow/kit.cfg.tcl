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
