VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN baotou ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2537280 3613680 ) ;
COMPONENTS 1 ;
    - u_pll baotou_pll + FIXED ( 2000000 200000 ) N ;
END COMPONENTS
END DESIGN
