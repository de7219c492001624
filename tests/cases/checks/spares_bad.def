VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 3700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 3700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 3700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 3700 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 3700 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 3700 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 3700 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 3700 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
- spare_000_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 30000 0 ) N ;
- spare_000_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 31000 0 ) N ;
- spare_000_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 32000 0 ) N ;
- spare_000_inv_0 INVx1_ASAP7_75t_R + PLACED ( 33000 0 ) N ;
- spare_000_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 34000 0 ) N ;
- spare_000_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 35000 0 ) N ;
- spare_000_oa22_0 OA22x2_ASAP7_75t_R + PLACED ( 36000 0 ) N ;
- spare_000_dff_0 SDFHx1_ASAP7_75t_R + PLACED ( 38000 0 ) N ;
- spare_001_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 100000 0 ) N ;
- spare_001_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 101000 0 ) N ;
- spare_001_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 102000 0 ) N ;
- spare_001_inv_0 INVx1_ASAP7_75t_R + PLACED ( 103000 0 ) N ;
- spare_001_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 104000 0 ) N ;
- spare_001_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 105000 0 ) N ;
- spare_001_oa22_0 OA22x2_ASAP7_75t_R + PLACED ( 106000 0 ) N ;
- spare_002_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 170000 0 ) N ;
- spare_002_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 171000 0 ) N ;
- spare_002_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 172000 0 ) N ;
- spare_002_inv_0 INVx1_ASAP7_75t_R + PLACED ( 173000 0 ) N ;
- spare_002_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 174000 0 ) N ;
- spare_002_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 175000 0 ) N ;
- spare_002_oa22_0 OA22x2_ASAP7_75t_R + PLACED ( 176000 0 ) N ;
END COMPONENTS
NETS 3 ;
- spare_000_tie ( spare_000_tielo_0 L ) ( spare_000_nand2_0 A ) ( spare_000_nand2_0 B ) ( spare_000_nor2_0 A ) ( spare_000_nor2_0 B ) ( spare_000_inv_0 A ) ( spare_000_buf_0 A ) ( spare_000_ao22_0 A1 ) ( spare_000_ao22_0 A2 ) ( spare_000_ao22_0 B1 ) ( spare_000_ao22_0 B2 ) ( spare_000_oa22_0 A1 ) ( spare_000_oa22_0 A2 ) ( spare_000_oa22_0 B1 ) ( spare_000_oa22_0 B2 ) ( spare_000_dff_0 CLK ) ( spare_000_dff_0 D ) ( spare_000_dff_0 SE ) ( spare_000_dff_0 SI ) + USE SIGNAL ;
- spare_001_tie ( spare_001_tielo_0 L ) ( spare_001_nand2_0 B ) ( spare_001_nor2_0 A ) ( spare_001_nor2_0 B ) ( spare_001_inv_0 A ) ( spare_001_buf_0 A ) ( spare_001_ao22_0 A1 ) ( spare_001_ao22_0 A2 ) ( spare_001_ao22_0 B1 ) ( spare_001_ao22_0 B2 ) ( spare_001_oa22_0 A1 ) ( spare_001_oa22_0 A2 ) ( spare_001_oa22_0 B1 ) ( spare_001_oa22_0 B2 ) + USE SIGNAL ;
- spare_002_tie ( spare_002_tielo_0 L ) ( spare_002_nand2_0 A ) ( spare_002_nand2_0 B ) ( spare_002_nor2_0 A ) ( spare_002_nor2_0 B ) ( spare_002_inv_0 A ) ( spare_002_buf_0 A ) ( spare_002_ao22_0 A1 ) ( spare_002_ao22_0 A2 ) ( spare_002_ao22_0 B1 ) ( spare_002_ao22_0 B2 ) ( spare_002_oa22_0 A1 ) ( spare_002_oa22_0 A2 ) ( spare_002_oa22_0 B1 ) ( spare_002_oa22_0 B2 ) + USE SIGNAL ;
END NETS
END DESIGN
