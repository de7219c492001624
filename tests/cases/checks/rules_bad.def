# A signal and a ground stripe on reserved M6 tracks, an M3 clock trunk wire and two abutting flops
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;

ROW ROW_0 asap7sc7p5t 0 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 1350 FS DO 200 BY 1 STEP 54 0 ;

TRACKS Y 16 DO 43 STEP 256 LAYER M6 ;
TRACKS Y 80 DO 42 STEP 256 LAYER M6 ;
TRACKS Y 144 DO 42 STEP 256 LAYER M6 ;
TRACKS X 16 DO 43 STEP 256 LAYER M7 ;
TRACKS X 80 DO 42 STEP 256 LAYER M7 ;
TRACKS X 144 DO 42 STEP 256 LAYER M7 ;

COMPONENTS 6 ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - reg_a DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - reg_b DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - reg_c DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
    - logic_a AO22x1_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - fill_a FILLER_ASAP7_75t_R + PLACED ( 8586 1080 ) N ;
END COMPONENTS

PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 1152 ) N ;
    - data_in + NET data_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 3000 ) N ;
END PINS

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 1616 0 ) ( 1616 10800 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 5000 ) ( 10800 5000 ) ;
END SPECIALNETS

NETS 4 ;
    - clk_core ( PIN clk_core ) ( clock_buffer A ) + USE CLOCK
      + ROUTED M4 ( 12 1152 ) VIA45
      NEW M5 ( 12 1152 ) VIA56
      NEW M6 ( 12 1168 ) ( 2200 1168 ) VIA56
      NEW M5 ( 2200 1168 ) VIA45
      NEW M3 ( 1000 1500 ) ( 1000 4000 ) ;
    - clock_leaf ( clock_buffer Y ) ( reg_a CLK ) ( reg_b CLK ) ( reg_c CLK ) + USE CLOCK
      + ROUTED M2 ( 2400 1152 ) ( 6600 1152 ) ;
    - data_a ( PIN data_in ) ( logic_a A1 ) + USE SIGNAL
      + ROUTED M6 ( 4000 2768 ) ( 6000 2768 ) VIA67
      NEW M7 ( 6000 2768 ) ( 6000 1104 ) ;
    - data_b ( reg_a QN ) ( logic_a B1 ) + USE SIGNAL
      + ROUTED M7 ( 3344 1200 ) ( 3344 3000 ) ;
END NETS

END DESIGN
