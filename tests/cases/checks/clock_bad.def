# A clock leaf net with a 20 kohm branch, far over the skew, insertion and slew limits
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;

ROW ROW_0 asap7sc7p5t 0 1080 N DO 200 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - reg_a DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - reg_b DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
END COMPONENTS

PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 1152 ) N ;
END PINS

NETS 2 ;
    - clk_core ( PIN clk_core ) ( clock_buffer A ) + USE CLOCK ;
    - clock_leaf ( clock_buffer Y ) ( reg_a CLK ) ( reg_b CLK ) + USE CLOCK ;
END NETS

END DESIGN
