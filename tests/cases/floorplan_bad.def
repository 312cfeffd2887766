VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nosaxa_iba ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 211680 ) ( 158760 211680 ) ( 158760 105840 ) ( 317520 105840 ) ( 317520 0 ) ;
COMPONENTS 4 ;
    - g_shard[0].u_shard.u_rmw.u_state.g_one.u_ram.macro fakeregfile_128x64 + FIXED ( 2160 35760 ) FN ;
    - g_shard[3].u_shard.u_heap.u_lower.g_rf32x46.u_ram.macro fakeregfile_32x46 + FIXED ( 20000 2160 ) E ;
    - u_intake.host_ready_reg BUFx2_ASAP7_75t_L + PLACED ( 200000 150000 ) N ;
    - g_shard[0].u_shard._1_ AND2x2_ASAP7_75t_L + PLACED ( 12000 40000 ) N ;
END COMPONENTS
PINS 2 ;
    - host0_ready + NET host0_ready + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 200000 211680 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 0 100000 ) N ;
END PINS
END DESIGN
