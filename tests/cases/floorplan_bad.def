VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nosaxa_iba ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 203040 ) ( 152280 203040 ) ( 152280 101520 ) ( 304560 101520 ) ( 304560 0 ) ;
COMPONENTS 6 ;
    - g_shard[0].u_shard.u_rmw.u_state.g_two.u_lower.macro fakeregfile_128x64 + FIXED ( 200000 2160 ) FN ;
    - g_shard[3].u_shard.u_heap.u_lower.g_rf64x64.u_ram.macro fakeregfile_64x64 + FIXED ( 250000 2160 ) E ;
    - u_maxmin.g_memory[0].u_ram.u_macro fakeram_256x64 + FIXED ( 60000 150000 ) FN ;
    - u_intake.host_ready_reg SDFHx1_ASAP7_75t_L + PLACED ( 200000 150000 ) N ;
    - g_shard[0].u_shard._1_ AND2x2_ASAP7_75t_L + PLACED ( 209800 12000 ) N ;
    - spare_0_NAND2x1_ASAP7_75t_L_0 NAND2x1_ASAP7_75t_L + PLACED ( 100000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - host0_ready + NET host0_ready + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 200000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 0 100000 ) N ;
END PINS
END DESIGN
