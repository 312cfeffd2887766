# For the via-width rules V1.M2.AUX.2 to V6.M7.AUX.2 of the kit's deck: for each via layer, a via on a wire
# of the upper metal's own width (net vN_good, y = 0.3 um) and the same via under a patch of that metal twice
# as wide across it (net vN_bad, y = 0.9 um), as a router's patch across a via would draw it. Each rule has to
# mark the bad via and not the good one.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN via_width_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3400 1400 ) ;
NETS 12 ;
    - v1_good + USE SIGNAL
      + ROUTED M2 ( 200 300 ) ( 400 * )
      NEW M1 ( 300 300 ) VIA12 ;
    - v1_bad + USE SIGNAL
      + ROUTED M2 ( 200 900 ) ( 400 * )
      NEW M2 ( 300 900 ) RECT ( -30 -18 30 18 )
      NEW M1 ( 300 900 ) VIA12 ;
    - v2_good + USE SIGNAL
      + ROUTED M3 ( 800 200 ) ( * 400 )
      NEW M2 ( 800 300 ) VIA23 ;
    - v2_bad + USE SIGNAL
      + ROUTED M3 ( 800 800 ) ( * 1000 )
      NEW M3 ( 800 900 ) RECT ( -18 -30 18 30 )
      NEW M2 ( 800 900 ) VIA23 ;
    - v3_good + USE SIGNAL
      + ROUTED M4 ( 1200 300 ) ( 1400 * )
      NEW M3 ( 1300 300 ) VIA34 ;
    - v3_bad + USE SIGNAL
      + ROUTED M4 ( 1200 900 ) ( 1400 * )
      NEW M4 ( 1300 900 ) RECT ( -30 -24 30 24 )
      NEW M3 ( 1300 900 ) VIA34 ;
    - v4_good + USE SIGNAL
      + ROUTED M5 ( 1800 200 ) ( * 400 )
      NEW M4 ( 1800 300 ) VIA45 ;
    - v4_bad + USE SIGNAL
      + ROUTED M5 ( 1800 800 ) ( * 1000 )
      NEW M5 ( 1800 900 ) RECT ( -24 -30 24 30 )
      NEW M4 ( 1800 900 ) VIA45 ;
    - v5_good + USE SIGNAL
      + ROUTED M6 ( 2200 300 ) ( 2400 * )
      NEW M5 ( 2300 300 ) VIA56 ;
    - v5_bad + USE SIGNAL
      + ROUTED M6 ( 2200 900 ) ( 2400 * )
      NEW M6 ( 2300 900 ) RECT ( -30 -32 30 32 )
      NEW M5 ( 2300 900 ) VIA56 ;
    - v6_good + USE SIGNAL
      + ROUTED M7 ( 2800 200 ) ( * 400 )
      NEW M6 ( 2800 300 ) VIA67 ;
    - v6_bad + USE SIGNAL
      + ROUTED M7 ( 2800 800 ) ( * 1000 )
      NEW M7 ( 2800 900 ) RECT ( -32 -30 32 30 )
      NEW M6 ( 2800 900 ) VIA67 ;
END NETS
END DESIGN
