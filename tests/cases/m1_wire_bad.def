VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m1_wire_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
COMPONENTS 2 ;
    - u_a OAI21x1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_b INVx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
END COMPONENTS
NETS 2 ;
    - n_clean ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 189 225 ) ( 1161 * )
      NEW M1 ( 189 225 ) VIA12
      NEW M1 ( 1161 225 ) VIA12 ;
    - n_stub ( u_a A2 ) ( u_b Y ) + USE SIGNAL
      + ROUTED M2 ( 243 189 ) RECT ( 5 -9 23 9 )
      NEW M1 ( 243 153 ) RECT ( -16 28 -9 47 )
      NEW M2 ( 207 153 ) ( 243 * )
      NEW M1 ( 243 153 ) ( * 189 )
      NEW M1 ( 243 189 ) VIA12
      NEW M1 ( 243 153 ) VIA12 ;
END NETS
END DESIGN
