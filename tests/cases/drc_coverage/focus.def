VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_test ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 3 ;
    - u_lane lane_test + FIXED ( 20000 0 ) FN ;
    - u_lpb_mem.u_macro memory_test + FIXED ( 2000 2000 ) N ;
    - u_reg_file.status\[3\]$_DFF_P_ INVx1_TEST + PLACED ( 12000 5000 ) N ;
END COMPONENTS
NETS 1 ;
    - n_focus ( u_reg_file.status\[3\]$_DFF_P_ A )
      + ROUTED M2 ( 5000 15000 ) ( 25000 * ) M2_M1_via
      NEW M3 ( 25000 15000 ) ( * 16000 ) RECT ( -100 -100 100 100 ) ;
END NETS
END DESIGN
