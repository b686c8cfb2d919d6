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
COMPONENTS 4 ;
- fill_0 sg13g2_fill_2 + PLACED ( 48000 76860 ) FS ;
- decap_0 sg13g2_decap_4 + PLACED ( 48000 80640 ) N ;
- bond_0 bondpad_70x70 + FIXED ( 110000 110000 ) N ;
- pad_filler_0 sg13g2_Filler200 + FIXED ( 5000 10000 ) N ;
END COMPONENTS
END DESIGN
