# The power table of this layout lacks the inverter and has a short line for the hold buffer
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rpb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;

COMPONENTS 8 ;
    - clkbuf_0_clk_core BUFx4_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_state.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_state.count\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - _000101_ INVx1_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - FILLER_0_1 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 8640 1080 ) N ;
END COMPONENTS

END DESIGN
