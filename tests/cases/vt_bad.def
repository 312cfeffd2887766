VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nosaxa_iba ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 203040 ) ( 152280 203040 ) ( 152280 101520 ) ( 304560 101520 ) ( 304560 0 ) ;
COMPONENTS 8 ;
    - g_shard[0].u_shard.u_heap._101_ NAND2x1_ASAP7_75t_SL + PLACED ( 20000 10260 ) N ;
    - g_shard[0].u_shard.u_heap._102_ AO22x1_ASAP7_75t_SL + PLACED ( 21000 10260 ) N ;
    - u_select._203_ XOR2x1_ASAP7_75t_SL + PLACED ( 22000 10260 ) N ;
    - u_select._204_ INVx1_ASAP7_75t_L + PLACED ( 23000 10260 ) N ;
    - u_intake.host_ready_reg SDFHx1_ASAP7_75t_L + PLACED ( 24000 10260 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 25000 10260 ) N ;
    - u_maxmin.g_memory[0].u_ram.u_macro fakeram_256x64 + FIXED ( 60000 150000 ) FN ;
END COMPONENTS
END DESIGN
