VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tpg_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 120000 ) ;
COMPONENTS 101 ;
    - u_core.stage\[0\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 5000 1260 ) N ;
    - u_core.stage\[1\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 40000 1260 ) FS ;
    - u_core.stage\[2\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 75000 1260 ) N ;
    - u_core.stage\[3\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 110000 1260 ) FS ;
    - u_core.stage\[4\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 145000 1260 ) N ;
    - u_core.stage\[5\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 180000 1260 ) FS ;
    - u_core.stage\[6\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 215000 1260 ) N ;
    - u_core.stage\[7\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 250000 1260 ) FS ;
    - u_core.stage\[8\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 285000 1260 ) N ;
    - u_core.stage\[9\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 320000 1260 ) FS ;
    - u_core.stage\[10\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 355000 1260 ) N ;
    - u_core.stage\[11\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 390000 1260 ) FS ;
    - u_core.stage\[12\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 425000 1260 ) N ;
    - u_core.stage\[13\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 460000 1260 ) FS ;
    - u_core.stage\[14\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 5000 23940 ) N ;
    - u_core.stage\[15\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 40000 23940 ) FS ;
    - u_core.stage\[16\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 75000 23940 ) N ;
    - u_core.stage\[17\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 110000 23940 ) FS ;
    - u_core.stage\[18\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 145000 23940 ) N ;
    - u_core.stage\[19\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 180000 23940 ) FS ;
    - u_core.stage\[20\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 215000 23940 ) N ;
    - u_core.stage\[21\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 250000 23940 ) FS ;
    - u_core.stage\[22\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 285000 23940 ) N ;
    - u_core.stage\[23\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 320000 23940 ) FS ;
    - u_core.stage\[24\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 355000 23940 ) N ;
    - u_core.stage\[25\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 390000 23940 ) FS ;
    - u_core.stage\[26\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 425000 23940 ) N ;
    - u_core.stage\[27\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 460000 23940 ) FS ;
    - u_core.stage\[28\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 5000 46620 ) N ;
    - u_core.stage\[29\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 40000 46620 ) FS ;
    - u_core.stage\[30\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 75000 46620 ) N ;
    - u_core.stage\[31\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 110000 46620 ) FS ;
    - u_core.stage\[32\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 145000 46620 ) N ;
    - u_core.stage\[33\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 180000 46620 ) FS ;
    - u_core.stage\[34\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 215000 46620 ) N ;
    - u_core.stage\[35\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 250000 46620 ) FS ;
    - u_core.stage\[36\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 285000 46620 ) N ;
    - u_core.stage\[37\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 320000 46620 ) FS ;
    - u_core.stage\[38\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 355000 46620 ) N ;
    - u_core.stage\[39\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 390000 46620 ) FS ;
    - u_core.stage\[40\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 425000 46620 ) N ;
    - u_core.stage\[41\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 460000 46620 ) FS ;
    - u_core.stage\[42\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 5000 69300 ) N ;
    - u_core.stage\[43\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 40000 69300 ) FS ;
    - u_core.stage\[44\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 75000 69300 ) N ;
    - u_core.stage\[45\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 110000 69300 ) FS ;
    - u_core.stage\[46\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 145000 69300 ) N ;
    - u_core.stage\[47\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 180000 69300 ) FS ;
    - u_core.stage\[48\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 215000 69300 ) N ;
    - u_core.stage\[49\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 250000 69300 ) FS ;
    - u_core.stage\[50\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 285000 69300 ) N ;
    - u_core.stage\[51\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 320000 69300 ) FS ;
    - u_core.stage\[52\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 355000 69300 ) N ;
    - u_core.stage\[53\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 390000 69300 ) FS ;
    - u_core.stage\[54\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 425000 69300 ) N ;
    - u_core.stage\[55\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 460000 69300 ) FS ;
    - u_core.stage\[56\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 5000 91980 ) N ;
    - u_core.stage\[57\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 40000 91980 ) FS ;
    - u_core.stage\[58\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 75000 91980 ) N ;
    - u_core.stage\[59\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 110000 91980 ) FS ;
    - u_core.stage\[60\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 145000 91980 ) N ;
    - u_core.stage\[61\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 180000 91980 ) FS ;
    - u_core.stage\[62\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 215000 91980 ) N ;
    - u_core.stage\[63\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 250000 91980 ) FS ;
    - u_core.stage\[64\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 285000 91980 ) N ;
    - u_core.stage\[65\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 320000 91980 ) FS ;
    - u_core.stage\[66\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 355000 91980 ) N ;
    - u_core.stage\[67\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 390000 91980 ) FS ;
    - u_core.stage\[68\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 425000 91980 ) N ;
    - u_core.stage\[69\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 460000 91980 ) FS ;
    - u_core.stage\[70\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 5000 114660 ) N ;
    - u_core.stage\[71\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 40000 114660 ) FS ;
    - u_core.stage\[72\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 75000 114660 ) N ;
    - u_core.stage\[73\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 110000 114660 ) FS ;
    - u_core.stage\[74\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 145000 114660 ) N ;
    - u_core.stage\[75\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 180000 114660 ) FS ;
    - u_core.stage\[76\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 215000 114660 ) N ;
    - u_core.stage\[77\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 250000 114660 ) FS ;
    - u_core.stage\[78\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 285000 114660 ) N ;
    - u_core.stage\[79\]$_DFF_PP0_ sg13g2_sdfrbp_2 + PLACED ( 320000 114660 ) FS ;
    - clkbuf_0_clk sg13g2_buf_16 + PLACED ( 355000 114660 ) N ;
    - _101_ sg13g2_nand2_1 + PLACED ( 390000 114660 ) N ;
    - _102_ sg13g2_nand2_1 + PLACED ( 425000 114660 ) N ;
    - _103_ sg13g2_a22oi_1 + PLACED ( 460000 114660 ) N ;
    - FILLER_0 sg13g2_decap_4 + SOURCE DIST + PLACED ( 20000 60480 ) N ;
    - FILLER_1 sg13g2_fill_8 + SOURCE DIST + PLACED ( 100000 60480 ) N ;
    - FILLER_2 sg13g2_decap_4 + SOURCE DIST + PLACED ( 200000 60480 ) N ;
    - FILLER_3 sg13g2_fill_8 + SOURCE DIST + PLACED ( 300000 60480 ) N ;
    - FILLER_4 sg13g2_decap_4 + SOURCE DIST + PLACED ( 400000 60480 ) N ;
    - spare_000_inv_1_0 sg13g2_inv_1 + PLACED ( 48320 60480 ) N ;
    - spare_000_tielo_0 sg13g2_tielo + PLACED ( 49760 60480 ) N ;
    - spare_001_dfrbpq_1_0 sg13g2_dfrbpq_1 + PLACED ( 141840 60480 ) N ;
    - spare_001_inv_1_0 sg13g2_inv_1 + PLACED ( 154800 60480 ) N ;
    - spare_001_tielo_0 sg13g2_tielo + PLACED ( 156240 60480 ) N ;
    - spare_002_inv_1_0 sg13g2_inv_1 + PLACED ( 248320 60480 ) N ;
    - spare_002_tielo_0 sg13g2_tielo + PLACED ( 249760 60480 ) N ;
    - spare_003_dfrbpq_1_0 sg13g2_dfrbpq_1 + PLACED ( 341840 60480 ) N ;
    - spare_003_inv_1_0 sg13g2_inv_1 + PLACED ( 354800 60480 ) N ;
    - spare_003_tielo_0 sg13g2_tielo + PLACED ( 356240 60480 ) N ;
    - spare_004_inv_1_0 sg13g2_inv_1 + PLACED ( 448320 60480 ) N ;
    - spare_004_tielo_0 sg13g2_tielo + PLACED ( 449760 60480 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 60000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 500000 3780 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 11340 ) ( 500000 11340 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 500000 0 ) ;
END SPECIALNETS
NETS 17 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED Metal2 ( 10000 20000 ) ( * 42000 )
      NEW Metal3 ( 10000 42000 ) ( 60000 * )
      NEW Metal2 ( 10000 42000 ) Via2_YX
      NEW Metal1 ( 10000 20000 ) Via1_XY ;
    - clknet_0_clk ( u_core.stage\[0\]$_DFF_PP0_ CLK ) ( u_core.stage\[1\]$_DFF_PP0_ CLK ) ( u_core.stage\[2\]$_DFF_PP0_ CLK ) ( u_core.stage\[3\]$_DFF_PP0_ CLK )
      ( u_core.stage\[4\]$_DFF_PP0_ CLK ) ( u_core.stage\[5\]$_DFF_PP0_ CLK ) ( u_core.stage\[6\]$_DFF_PP0_ CLK ) ( u_core.stage\[7\]$_DFF_PP0_ CLK )
      ( u_core.stage\[8\]$_DFF_PP0_ CLK ) ( u_core.stage\[9\]$_DFF_PP0_ CLK ) ( u_core.stage\[10\]$_DFF_PP0_ CLK ) ( u_core.stage\[11\]$_DFF_PP0_ CLK )
      ( u_core.stage\[12\]$_DFF_PP0_ CLK ) ( u_core.stage\[13\]$_DFF_PP0_ CLK ) ( u_core.stage\[14\]$_DFF_PP0_ CLK ) ( u_core.stage\[15\]$_DFF_PP0_ CLK )
      ( u_core.stage\[16\]$_DFF_PP0_ CLK ) ( u_core.stage\[17\]$_DFF_PP0_ CLK ) ( u_core.stage\[18\]$_DFF_PP0_ CLK ) ( u_core.stage\[19\]$_DFF_PP0_ CLK )
      ( u_core.stage\[20\]$_DFF_PP0_ CLK ) ( u_core.stage\[21\]$_DFF_PP0_ CLK ) ( u_core.stage\[22\]$_DFF_PP0_ CLK ) ( u_core.stage\[23\]$_DFF_PP0_ CLK )
      ( u_core.stage\[24\]$_DFF_PP0_ CLK ) ( u_core.stage\[25\]$_DFF_PP0_ CLK ) ( u_core.stage\[26\]$_DFF_PP0_ CLK ) ( u_core.stage\[27\]$_DFF_PP0_ CLK )
      ( u_core.stage\[28\]$_DFF_PP0_ CLK ) ( u_core.stage\[29\]$_DFF_PP0_ CLK ) ( u_core.stage\[30\]$_DFF_PP0_ CLK ) ( u_core.stage\[31\]$_DFF_PP0_ CLK )
      ( u_core.stage\[32\]$_DFF_PP0_ CLK ) ( u_core.stage\[33\]$_DFF_PP0_ CLK ) ( u_core.stage\[34\]$_DFF_PP0_ CLK ) ( u_core.stage\[35\]$_DFF_PP0_ CLK )
      ( u_core.stage\[36\]$_DFF_PP0_ CLK ) ( u_core.stage\[37\]$_DFF_PP0_ CLK ) ( u_core.stage\[38\]$_DFF_PP0_ CLK ) ( u_core.stage\[39\]$_DFF_PP0_ CLK )
      ( u_core.stage\[40\]$_DFF_PP0_ CLK ) ( u_core.stage\[41\]$_DFF_PP0_ CLK ) ( u_core.stage\[42\]$_DFF_PP0_ CLK ) ( u_core.stage\[43\]$_DFF_PP0_ CLK )
      ( u_core.stage\[44\]$_DFF_PP0_ CLK ) ( u_core.stage\[45\]$_DFF_PP0_ CLK ) ( u_core.stage\[46\]$_DFF_PP0_ CLK ) ( u_core.stage\[47\]$_DFF_PP0_ CLK )
      ( u_core.stage\[48\]$_DFF_PP0_ CLK ) ( u_core.stage\[49\]$_DFF_PP0_ CLK ) ( u_core.stage\[50\]$_DFF_PP0_ CLK ) ( u_core.stage\[51\]$_DFF_PP0_ CLK )
      ( u_core.stage\[52\]$_DFF_PP0_ CLK ) ( u_core.stage\[53\]$_DFF_PP0_ CLK ) ( u_core.stage\[54\]$_DFF_PP0_ CLK ) ( u_core.stage\[55\]$_DFF_PP0_ CLK )
      ( u_core.stage\[56\]$_DFF_PP0_ CLK ) ( u_core.stage\[57\]$_DFF_PP0_ CLK ) ( u_core.stage\[58\]$_DFF_PP0_ CLK ) ( u_core.stage\[59\]$_DFF_PP0_ CLK )
      ( u_core.stage\[60\]$_DFF_PP0_ CLK ) ( u_core.stage\[61\]$_DFF_PP0_ CLK ) ( u_core.stage\[62\]$_DFF_PP0_ CLK ) ( u_core.stage\[63\]$_DFF_PP0_ CLK )
      ( u_core.stage\[64\]$_DFF_PP0_ CLK ) ( u_core.stage\[65\]$_DFF_PP0_ CLK ) ( u_core.stage\[66\]$_DFF_PP0_ CLK ) ( u_core.stage\[67\]$_DFF_PP0_ CLK )
      ( u_core.stage\[68\]$_DFF_PP0_ CLK ) ( u_core.stage\[69\]$_DFF_PP0_ CLK ) ( u_core.stage\[70\]$_DFF_PP0_ CLK ) ( u_core.stage\[71\]$_DFF_PP0_ CLK )
      ( u_core.stage\[72\]$_DFF_PP0_ CLK ) ( u_core.stage\[73\]$_DFF_PP0_ CLK ) ( u_core.stage\[74\]$_DFF_PP0_ CLK ) ( u_core.stage\[75\]$_DFF_PP0_ CLK )
      ( u_core.stage\[76\]$_DFF_PP0_ CLK ) ( u_core.stage\[77\]$_DFF_PP0_ CLK ) ( u_core.stage\[78\]$_DFF_PP0_ CLK ) ( u_core.stage\[79\]$_DFF_PP0_ CLK )
      ( clkbuf_0_clk X ) ( spare_001_dfrbpq_1_0 CLK ) ( spare_003_dfrbpq_1_0 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 10000 20000 ) ( * 42000 )
      NEW Metal3 ( 10000 42000 ) ( 60000 * )
      NEW Metal2 ( 10000 42000 ) Via2_YX
      NEW Metal1 ( 10000 20000 ) Via1_XY ;
    - chain_0 ( u_core.stage\[0\]$_DFF_PP0_ Q ) ( u_core.stage\[1\]$_DFF_PP0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 10000 20000 ) ( * 42000 )
      NEW Metal3 ( 10000 42000 ) ( 60000 * )
      NEW Metal2 ( 10000 42000 ) Via2_YX
      NEW Metal1 ( 10000 20000 ) Via1_XY ;
    - chain_1 ( u_core.stage\[1\]$_DFF_PP0_ Q ) ( u_core.stage\[2\]$_DFF_PP0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 10000 20000 ) ( * 42000 )
      NEW Metal3 ( 10000 42000 ) ( 60000 * )
      NEW Metal2 ( 10000 42000 ) Via2_YX
      NEW Metal1 ( 10000 20000 ) Via1_XY ;
    - chain_2 ( u_core.stage\[2\]$_DFF_PP0_ Q ) ( u_core.stage\[3\]$_DFF_PP0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 10000 20000 ) ( * 42000 )
      NEW Metal3 ( 10000 42000 ) ( 60000 * )
      NEW Metal2 ( 10000 42000 ) Via2_YX
      NEW Metal1 ( 10000 20000 ) Via1_XY ;
    - chain_3 ( u_core.stage\[3\]$_DFF_PP0_ Q ) ( u_core.stage\[4\]$_DFF_PP0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 10000 20000 ) ( * 42000 )
      NEW Metal3 ( 10000 42000 ) ( 60000 * )
      NEW Metal2 ( 10000 42000 ) Via2_YX
      NEW Metal1 ( 10000 20000 ) Via1_XY ;
    - chain_4 ( u_core.stage\[4\]$_DFF_PP0_ Q ) ( u_core.stage\[5\]$_DFF_PP0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 10000 20000 ) ( * 42000 )
      NEW Metal3 ( 10000 42000 ) ( 60000 * )
      NEW Metal2 ( 10000 42000 ) Via2_YX
