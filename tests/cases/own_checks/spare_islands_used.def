# Six spare islands on a small die, two spares wired by a metal fix
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN guillemot_dfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 103 ;
    - spare_r1c1_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 11502 9990 ) N ;
    - spare_r1c1_tielo TIELOx1_ASAP7_75t_R + PLACED ( 11502 10260 ) N ;
    - spare_r1c1_ff0 SDFHx1_ASAP7_75t_R + PLACED ( 11988 9990 ) N ;
    - spare_r1c1_ff1 SDFHx1_ASAP7_75t_R + PLACED ( 11988 10260 ) N ;
    - spare_r1c1_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 12312 9990 ) N ;
    - spare_r1c1_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 12312 10260 ) N ;
    - spare_r1c1_inv0 INVx1_ASAP7_75t_R + PLACED ( 12582 9990 ) N ;
    - spare_r1c1_inv1 INVx1_ASAP7_75t_R + PLACED ( 12582 10260 ) N ;
    - spare_r1c1_buf0 BUFx2_ASAP7_75t_R + PLACED ( 12906 9990 ) N ;
    - spare_r1c1_buf1 BUFx2_ASAP7_75t_R + PLACED ( 12906 10260 ) N ;
    - spare_r1c1_aoi0 AOI22x1_ASAP7_75t_R + PLACED ( 13176 9990 ) N ;
    - spare_r1c1_oai0 OAI22x1_ASAP7_75t_R + PLACED ( 13176 10260 ) N ;
    - spare_r1c1_xor0 XOR2x1_ASAP7_75t_R + PLACED ( 13500 9990 ) N ;
    - spare_r1c2_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 38502 9990 ) N ;
    - spare_r1c2_tielo TIELOx1_ASAP7_75t_R + PLACED ( 38502 10260 ) N ;
    - spare_r1c2_ff0 SDFHx1_ASAP7_75t_R + PLACED ( 38988 9990 ) N ;
    - spare_r1c2_ff1 SDFHx1_ASAP7_75t_R + PLACED ( 38988 10260 ) N ;
    - spare_r1c2_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 39312 9990 ) N ;
    - spare_r1c2_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 39312 10260 ) N ;
    - spare_r1c2_inv0 INVx1_ASAP7_75t_R + PLACED ( 39582 9990 ) N ;
    - spare_r1c2_inv1 INVx1_ASAP7_75t_R + PLACED ( 39582 10260 ) N ;
    - spare_r1c2_buf0 BUFx2_ASAP7_75t_R + PLACED ( 39906 9990 ) N ;
    - spare_r1c2_buf1 BUFx2_ASAP7_75t_R + PLACED ( 39906 10260 ) N ;
    - spare_r1c2_aoi0 AOI22x1_ASAP7_75t_R + PLACED ( 40176 9990 ) N ;
    - spare_r1c2_oai0 OAI22x1_ASAP7_75t_R + PLACED ( 40176 10260 ) N ;
    - spare_r1c2_xor0 XOR2x1_ASAP7_75t_R + PLACED ( 40500 9990 ) N ;
    - spare_r1c3_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 65502 9990 ) N ;
    - spare_r1c3_tielo TIELOx1_ASAP7_75t_R + PLACED ( 65502 10260 ) N ;
    - spare_r1c3_ff0 SDFHx1_ASAP7_75t_R + PLACED ( 65988 9990 ) N ;
    - spare_r1c3_ff1 SDFHx1_ASAP7_75t_R + PLACED ( 65988 10260 ) N ;
    - spare_r1c3_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 66312 9990 ) N ;
    - spare_r1c3_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 66312 10260 ) N ;
    - spare_r1c3_inv0 INVx1_ASAP7_75t_R + PLACED ( 66582 9990 ) N ;
    - spare_r1c3_inv1 INVx1_ASAP7_75t_R + PLACED ( 66582 10260 ) N ;
    - spare_r1c3_buf0 BUFx2_ASAP7_75t_R + PLACED ( 66906 9990 ) N ;
    - spare_r1c3_buf1 BUFx2_ASAP7_75t_R + PLACED ( 66906 10260 ) N ;
    - spare_r1c3_aoi0 AOI22x1_ASAP7_75t_R + PLACED ( 67176 9990 ) N ;
    - spare_r1c3_oai0 OAI22x1_ASAP7_75t_R + PLACED ( 67176 10260 ) N ;
    - spare_r1c3_xor0 XOR2x1_ASAP7_75t_R + PLACED ( 67500 9990 ) N ;
    - spare_r2c1_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 11502 29970 ) N ;
    - spare_r2c1_tielo TIELOx1_ASAP7_75t_R + PLACED ( 11502 30240 ) N ;
    - spare_r2c1_ff0 SDFHx1_ASAP7_75t_R + PLACED ( 11988 29970 ) N ;
    - spare_r2c1_ff1 SDFHx1_ASAP7_75t_R + PLACED ( 11988 30240 ) N ;
    - spare_r2c1_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 12312 29970 ) N ;
    - spare_r2c1_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 12312 30240 ) N ;
    - spare_r2c1_inv0 INVx1_ASAP7_75t_R + PLACED ( 12582 29970 ) N ;
    - spare_r2c1_inv1 INVx1_ASAP7_75t_R + PLACED ( 12582 30240 ) N ;
    - spare_r2c1_buf0 BUFx2_ASAP7_75t_R + PLACED ( 12906 29970 ) N ;
    - spare_r2c1_buf1 BUFx2_ASAP7_75t_R + PLACED ( 12906 30240 ) N ;
    - spare_r2c1_aoi0 AOI22x1_ASAP7_75t_R + PLACED ( 13176 29970 ) N ;
    - spare_r2c1_oai0 OAI22x1_ASAP7_75t_R + PLACED ( 13176 30240 ) N ;
    - spare_r2c1_xor0 XOR2x1_ASAP7_75t_R + PLACED ( 13500 29970 ) N ;
    - spare_r2c2_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 38502 29970 ) N ;
    - spare_r2c2_tielo TIELOx1_ASAP7_75t_R + PLACED ( 38502 30240 ) N ;
    - spare_r2c2_ff0 SDFHx1_ASAP7_75t_R + PLACED ( 38988 29970 ) N ;
    - spare_r2c2_ff1 SDFHx1_ASAP7_75t_R + PLACED ( 38988 30240 ) N ;
    - spare_r2c2_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 39312 29970 ) N ;
    - spare_r2c2_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 39312 30240 ) N ;
    - spare_r2c2_inv0 INVx1_ASAP7_75t_R + PLACED ( 39582 29970 ) N ;
    - spare_r2c2_inv1 INVx1_ASAP7_75t_R + PLACED ( 39582 30240 ) N ;
    - spare_r2c2_buf0 BUFx2_ASAP7_75t_R + PLACED ( 39906 29970 ) N ;
    - spare_r2c2_buf1 BUFx2_ASAP7_75t_R + PLACED ( 39906 30240 ) N ;
    - spare_r2c2_aoi0 AOI22x1_ASAP7_75t_R + PLACED ( 40176 29970 ) N ;
    - spare_r2c2_oai0 OAI22x1_ASAP7_75t_R + PLACED ( 40176 30240 ) N ;
    - spare_r2c2_xor0 XOR2x1_ASAP7_75t_R + PLACED ( 40500 29970 ) N ;
    - spare_r2c3_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 65502 29970 ) N ;
    - spare_r2c3_tielo TIELOx1_ASAP7_75t_R + PLACED ( 65502 30240 ) N ;
    - spare_r2c3_ff0 SDFHx1_ASAP7_75t_R + PLACED ( 65988 29970 ) N ;
    - spare_r2c3_ff1 SDFHx1_ASAP7_75t_R + PLACED ( 65988 30240 ) N ;
    - spare_r2c3_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 66312 29970 ) N ;
    - spare_r2c3_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 66312 30240 ) N ;
    - spare_r2c3_inv0 INVx1_ASAP7_75t_R + PLACED ( 66582 29970 ) N ;
    - spare_r2c3_inv1 INVx1_ASAP7_75t_R + PLACED ( 66582 30240 ) N ;
    - spare_r2c3_buf0 BUFx2_ASAP7_75t_R + PLACED ( 66906 29970 ) N ;
    - spare_r2c3_buf1 BUFx2_ASAP7_75t_R + PLACED ( 66906 30240 ) N ;
    - spare_r2c3_aoi0 AOI22x1_ASAP7_75t_R + PLACED ( 67176 29970 ) N ;
    - spare_r2c3_oai0 OAI22x1_ASAP7_75t_R + PLACED ( 67176 30240 ) N ;
    - spare_r2c3_xor0 XOR2x1_ASAP7_75t_R + PLACED ( 67500 29970 ) N ;
    - u_ingress.beat_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 5022 4050 ) N ;
    - _000100_ NAND2x1_ASAP7_75t_L + PLACED ( 6480 2970 ) N ;
    - _000101_ INVx1_ASAP7_75t_R + PLACED ( 7992 1890 ) N ;
    - u_egress.valid_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 75006 4050 ) N ;
    - _000102_ NAND2x1_ASAP7_75t_L + PLACED ( 76518 2970 ) N ;
    - _000103_ INVx1_ASAP7_75t_R + PLACED ( 77976 1890 ) N ;
    - u_egress.u_fifo.g_entry\[3\].entry_value\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 50004 18090 ) N ;
    - _000104_ NAND2x1_ASAP7_75t_L + PLACED ( 51516 17010 ) N ;
    - _000105_ INVx1_ASAP7_75t_R + PLACED ( 52974 15930 ) N ;
    - g_lane\[0\].u_lane.u_accumulate.result_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 21978 35100 ) N ;
    - _000106_ NAND2x1_ASAP7_75t_L + PLACED ( 23490 34020 ) N ;
    - _000107_ INVx1_ASAP7_75t_R + PLACED ( 25002 32670 ) N ;
    - g_lane\[1\].u_lane.u_variance.variance_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 57024 21060 ) N ;
    - _000108_ NAND2x1_ASAP7_75t_L + PLACED ( 58482 19980 ) N ;
    - _000109_ INVx1_ASAP7_75t_R + PLACED ( 59994 18900 ) N ;
    - u_bank_f0_p0.u_macro_21 TIEHIx1_ASAP7_75t_L + PLACED ( 30024 35910 ) N ;
    - u_mbist.state_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3024 21870 ) N ;
    - _000110_ NAND2x1_ASAP7_75t_L + PLACED ( 4482 20790 ) N ;
    - _000111_ INVx1_ASAP7_75t_R + PLACED ( 5994 19710 ) N ;
    - u_sideband.ready_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 75006 35100 ) N ;
    - _000112_ NAND2x1_ASAP7_75t_L + PLACED ( 76518 34020 ) N ;
    - _000113_ INVx1_ASAP7_75t_R + PLACED ( 77976 32670 ) N ;
    - clock_root BUFx12f_ASAP7_75t_L + PLACED ( 3996 19980 ) N ;
    - u_tap.ir_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3996 15120 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 486 540 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 29 ;
    - spare_r1c1_hi ( spare_r1c1_tiehi H ) ( spare_r1c1_nand0 A ) ( spare_r1c1_nand0 B ) ( spare_r1c1_inv1 A ) ( spare_r1c1_aoi0 A1 ) ( spare_r1c1_aoi0 A2 ) ( spare_r1c1_aoi0 B1 ) ( spare_r1c1_aoi0 B2 ) + USE SIGNAL ;
    - spare_r1c1_lo ( spare_r1c1_tielo L ) ( spare_r1c1_ff0 D ) ( spare_r1c1_ff0 SE ) ( spare_r1c1_ff0 SI ) ( spare_r1c1_ff1 D ) ( spare_r1c1_ff1 SE ) ( spare_r1c1_ff1 SI ) ( spare_r1c1_nor0 A ) ( spare_r1c1_nor0 B ) ( spare_r1c1_inv0 A ) ( spare_r1c1_buf0 A ) ( spare_r1c1_buf1 A ) ( spare_r1c1_oai0 A1 ) ( spare_r1c1_oai0 A2 ) ( spare_r1c1_oai0 B1 ) ( spare_r1c1_oai0 B2 ) ( spare_r1c1_xor0 A ) ( spare_r1c1_xor0 B ) + USE SIGNAL ;
    - spare_r1c2_hi ( spare_r1c2_tiehi H ) ( spare_r1c2_nand0 B ) ( spare_r1c2_inv1 A ) ( spare_r1c2_aoi0 A1 ) ( spare_r1c2_aoi0 A2 ) ( spare_r1c2_aoi0 B1 ) ( spare_r1c2_aoi0 B2 ) + USE SIGNAL ;
    - spare_r1c2_lo ( spare_r1c2_tielo L ) ( spare_r1c2_ff0 D ) ( spare_r1c2_ff0 SE ) ( spare_r1c2_ff0 SI ) ( spare_r1c2_ff1 D ) ( spare_r1c2_ff1 SE ) ( spare_r1c2_ff1 SI ) ( spare_r1c2_nor0 A ) ( spare_r1c2_nor0 B ) ( spare_r1c2_inv0 A ) ( spare_r1c2_buf0 A ) ( spare_r1c2_buf1 A ) ( spare_r1c2_oai0 A1 ) ( spare_r1c2_oai0 A2 ) ( spare_r1c2_oai0 B1 ) ( spare_r1c2_oai0 B2 ) ( spare_r1c2_xor0 A ) ( spare_r1c2_xor0 B ) + USE SIGNAL ;
    - spare_r1c3_hi ( spare_r1c3_tiehi H ) ( spare_r1c3_nand0 A ) ( spare_r1c3_nand0 B ) ( spare_r1c3_inv1 A ) ( spare_r1c3_aoi0 A1 ) ( spare_r1c3_aoi0 A2 ) ( spare_r1c3_aoi0 B1 ) ( spare_r1c3_aoi0 B2 ) + USE SIGNAL ;
    - spare_r1c3_lo ( spare_r1c3_tielo L ) ( spare_r1c3_ff0 D ) ( spare_r1c3_ff0 SE ) ( spare_r1c3_ff0 SI ) ( spare_r1c3_ff1 D ) ( spare_r1c3_ff1 SE ) ( spare_r1c3_ff1 SI ) ( spare_r1c3_nor0 A ) ( spare_r1c3_nor0 B ) ( spare_r1c3_inv0 A ) ( spare_r1c3_buf0 A ) ( spare_r1c3_buf1 A ) ( spare_r1c3_oai0 A1 ) ( spare_r1c3_oai0 A2 ) ( spare_r1c3_oai0 B1 ) ( spare_r1c3_oai0 B2 ) ( spare_r1c3_xor0 A ) ( spare_r1c3_xor0 B ) + USE SIGNAL ;
    - spare_r2c1_hi ( spare_r2c1_tiehi H ) ( spare_r2c1_nand0 A ) ( spare_r2c1_nand0 B ) ( spare_r2c1_inv1 A ) ( spare_r2c1_aoi0 A1 ) ( spare_r2c1_aoi0 A2 ) ( spare_r2c1_aoi0 B1 ) ( spare_r2c1_aoi0 B2 ) + USE SIGNAL ;
    - spare_r2c1_lo ( spare_r2c1_tielo L ) ( spare_r2c1_ff0 SE ) ( spare_r2c1_ff0 SI ) ( spare_r2c1_ff1 D ) ( spare_r2c1_ff1 SE ) ( spare_r2c1_ff1 SI ) ( spare_r2c1_nor0 A ) ( spare_r2c1_nor0 B ) ( spare_r2c1_inv0 A ) ( spare_r2c1_buf0 A ) ( spare_r2c1_buf1 A ) ( spare_r2c1_oai0 A1 ) ( spare_r2c1_oai0 A2 ) ( spare_r2c1_oai0 B1 ) ( spare_r2c1_oai0 B2 ) ( spare_r2c1_xor0 A ) ( spare_r2c1_xor0 B ) + USE SIGNAL ;
    - spare_r2c2_hi ( spare_r2c2_tiehi H ) ( spare_r2c2_nand0 A ) ( spare_r2c2_nand0 B ) ( spare_r2c2_inv1 A ) ( spare_r2c2_aoi0 A1 ) ( spare_r2c2_aoi0 A2 ) ( spare_r2c2_aoi0 B1 ) ( spare_r2c2_aoi0 B2 ) + USE SIGNAL ;
    - spare_r2c2_lo ( spare_r2c2_tielo L ) ( spare_r2c2_ff0 D ) ( spare_r2c2_ff0 SE ) ( spare_r2c2_ff0 SI ) ( spare_r2c2_ff1 D ) ( spare_r2c2_ff1 SE ) ( spare_r2c2_ff1 SI ) ( spare_r2c2_nor0 A ) ( spare_r2c2_nor0 B ) ( spare_r2c2_inv0 A ) ( spare_r2c2_buf0 A ) ( spare_r2c2_buf1 A ) ( spare_r2c2_oai0 A1 ) ( spare_r2c2_oai0 A2 ) ( spare_r2c2_oai0 B1 ) ( spare_r2c2_oai0 B2 ) ( spare_r2c2_xor0 A ) ( spare_r2c2_xor0 B ) + USE SIGNAL ;
    - spare_r2c3_hi ( spare_r2c3_tiehi H ) ( spare_r2c3_nand0 A ) ( spare_r2c3_nand0 B ) ( spare_r2c3_inv1 A ) ( spare_r2c3_aoi0 A1 ) ( spare_r2c3_aoi0 A2 ) ( spare_r2c3_aoi0 B1 ) ( spare_r2c3_aoi0 B2 ) + USE SIGNAL ;
    - spare_r2c3_lo ( spare_r2c3_tielo L ) ( spare_r2c3_ff0 D ) ( spare_r2c3_ff0 SE ) ( spare_r2c3_ff0 SI ) ( spare_r2c3_ff1 D ) ( spare_r2c3_ff1 SE ) ( spare_r2c3_ff1 SI ) ( spare_r2c3_nor0 A ) ( spare_r2c3_nor0 B ) ( spare_r2c3_inv0 A ) ( spare_r2c3_buf0 A ) ( spare_r2c3_buf1 A ) ( spare_r2c3_oai0 A1 ) ( spare_r2c3_oai0 A2 ) ( spare_r2c3_oai0 B1 ) ( spare_r2c3_oai0 B2 ) ( spare_r2c3_xor0 A ) ( spare_r2c3_xor0 B ) + USE SIGNAL ;
    - _000600_ ( _000100_ Y ) ( u_ingress.beat_q_reg D ) + USE SIGNAL ;
    - _000601_ ( _000101_ Y ) ( _000100_ A ) + USE SIGNAL ;
    - _000602_ ( _000102_ Y ) ( u_egress.valid_q_reg D ) + USE SIGNAL ;
    - _000603_ ( _000103_ Y ) ( _000102_ A ) + USE SIGNAL ;
    - _000604_ ( _000104_ Y ) ( u_egress.u_fifo.g_entry\[3\].entry_value\[7\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - _000605_ ( _000105_ Y ) ( _000104_ A ) ( spare_r1c2_nand0 A ) + USE SIGNAL ;
    - _000606_ ( _000106_ Y ) ( g_lane\[0\].u_lane.u_accumulate.result_q\[4\]$_DFF_P_ D ) + USE SIGNAL ;
    - _000607_ ( _000107_ Y ) ( _000106_ A ) + USE SIGNAL ;
    - _000608_ ( _000108_ Y ) ( g_lane\[1\].u_lane.u_variance.variance_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _000609_ ( _000109_ Y ) ( _000108_ A ) + USE SIGNAL ;
    - _000610_ ( _000110_ Y ) ( u_mbist.state_q\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _000611_ ( _000111_ Y ) ( _000110_ A ) ( spare_r2c1_ff0 D ) + USE SIGNAL ;
    - _000612_ ( _000112_ Y ) ( u_sideband.ready_q$_DFF_P_ D ) + USE SIGNAL ;
    - _000613_ ( _000113_ Y ) ( _000112_ A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK ;
    - clock_root_net ( clock_root Y ) ( spare_r1c1_ff0 CLK ) ( spare_r1c1_ff1 CLK ) ( spare_r1c2_ff0 CLK ) ( spare_r1c2_ff1 CLK ) ( spare_r1c3_ff0 CLK ) ( spare_r1c3_ff1 CLK ) ( spare_r2c1_ff0 CLK ) ( spare_r2c1_ff1 CLK ) ( spare_r2c2_ff0 CLK ) ( spare_r2c2_ff1 CLK ) ( spare_r2c3_ff0 CLK ) ( spare_r2c3_ff1 CLK ) ( u_ingress.beat_q_reg CLK ) ( u_egress.valid_q_reg CLK ) ( u_egress.u_fifo.g_entry\[3\].entry_value\[7\]$_DFFE_PP_ CLK ) ( g_lane\[0\].u_lane.u_accumulate.result_q\[4\]$_DFF_P_ CLK ) ( g_lane\[1\].u_lane.u_variance.variance_q\[0\]$_DFF_P_ CLK ) ( u_mbist.state_q\[1\]$_DFF_P_ CLK ) ( u_sideband.ready_q$_DFF_P_ CLK ) + USE CLOCK ;
    - tck ( PIN tck ) ( u_tap.ir_q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
