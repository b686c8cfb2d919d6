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
