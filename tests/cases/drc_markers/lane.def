VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_test ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u_ref_mem.u_macro memory_test + FIXED ( 10000 10000 ) N ;
    - u_engine.sum\[0\]$_DFF_P_ INVx1_TEST + PLACED ( 2000 2000 ) FS ;
    - FILLER_0_1 INVx1_TEST + SOURCE DIST + PLACED ( 2000 5000 ) N ;
END COMPONENTS
END DESIGN
