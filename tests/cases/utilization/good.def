VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 CoreSite 48000 50400 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 48000 54180 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 48000 57960 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 48000 61740 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 48000 65520 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 48000 69300 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 48000 73080 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 48000 76860 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 48000 80640 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 48000 84420 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 24 ;
- flop_0 sg13g2_dfrbp_1 + PLACED ( 48000 50400 ) N ;
- flop_1 sg13g2_dfrbp_1 + PLACED ( 61920 50400 ) N ;
- flop_2 sg13g2_dfrbp_1 + PLACED ( 75840 50400 ) N ;
- flop_3 sg13g2_dfrbp_1 + PLACED ( 48000 54180 ) FS ;
- flop_4 sg13g2_dfrbp_1 + PLACED ( 61920 54180 ) FS ;
- flop_5 sg13g2_dfrbp_1 + PLACED ( 75840 54180 ) FS ;
- flop_6 sg13g2_dfrbp_1 + PLACED ( 48000 57960 ) N ;
- flop_7 sg13g2_dfrbp_1 + PLACED ( 61920 57960 ) N ;
- flop_8 sg13g2_dfrbp_1 + PLACED ( 75840 57960 ) N ;
- flop_9 sg13g2_dfrbp_1 + PLACED ( 48000 61740 ) FS ;
- flop_10 sg13g2_dfrbp_1 + PLACED ( 61920 61740 ) FS ;
- flop_11 sg13g2_dfrbp_1 + PLACED ( 75840 61740 ) FS ;
- flop_12 sg13g2_dfrbp_1 + PLACED ( 48000 65520 ) N ;
- flop_13 sg13g2_dfrbp_1 + PLACED ( 61920 65520 ) N ;
- flop_14 sg13g2_dfrbp_1 + PLACED ( 75840 65520 ) N ;
- flop_15 sg13g2_dfrbp_1 + PLACED ( 48000 69300 ) FS ;
- flop_16 sg13g2_dfrbp_1 + PLACED ( 61920 69300 ) FS ;
- flop_17 sg13g2_dfrbp_1 + PLACED ( 75840 69300 ) FS ;
- gate_0 sg13g2_nand2_1 + PLACED ( 48000 73080 ) N ;
- gate_1 sg13g2_nand2_1 + PLACED ( 49920 73080 ) N ;
- fill_0 sg13g2_fill_2 + PLACED ( 48000 76860 ) FS ;
- decap_0 sg13g2_decap_4 + PLACED ( 48000 80640 ) N ;
- bond_0 bondpad_70x70 + FIXED ( 110000 110000 ) N ;
- pad_filler_0 sg13g2_Filler200 + FIXED ( 5000 10000 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 48240 0 ) N ;
- data + NET data + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 60240 0 ) N ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) + USE SIGNAL ;
- data ( PIN data ) ( gate_0 A ) ( gate_0 B ) + USE SIGNAL ;
- gated ( gate_0 Y ) ( flop_0 D ) ( gate_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
