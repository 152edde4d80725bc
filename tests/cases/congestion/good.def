# hand-written test input for flow/congestion_map.py: two macros, routed nets with '*', vias, stacked vias, a RECT patch, a width and a power net to leave out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 )
      ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 3 ;
    - u_a/u_macro fakeram7_256x256 + FIXED ( 10800 8000 ) N ;
    - u_b/u_macro fakeram7_256x256 + FIXED ( 54000 8000 ) FN ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 90000 50000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 5000 ( 0 1000 ) ( 100000 * ) ;
END SPECIALNETS
NETS 4 ;
    - n_row ( u_inv A ) ( u_a/u_macro D[0] ) + USE SIGNAL
      + ROUTED M2 ( 0 5000 ) ( 32400 * ) VIA23_1_3_36_36 ( * 26600 )
      NEW M4 ( 45000 95000 0 ) ( 99000 95000 0 ) ;
    - n_wide ( u_inv Y ) ( u_b/u_macro D[0] ) + USE SIGNAL
      + ROUTED M7 64 ( 95000 0 ) ( * 100000 )
      NEW M3 ( 95000 50000 ) VIA23 RECT ( -10 -10 10 10 ) ;
    - n_open ( u_inv B ) + USE SIGNAL ;
    - n_stack ( u_inv A ) + USE SIGNAL
      + ROUTED M1 ( 90000 60000 ) VIA12 VIA23 ( * 70000 ) VIA23 ( 80000 * ) VIA12 ;
END NETS
END DESIGN
