# Shift with one clock gate held open by a port, one closed, one tied open, and a register on no clock
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_gate_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;

ROW ROW_0 asap7sc7p5t 0 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 1350 FS DO 200 BY 1 STEP 54 0 ;

COMPONENTS 10 ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - reg_direct DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - gate_open ICGx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - reg_open DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - reg_stray DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - gate_closed ICGx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - reg_closed DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 1350 ) FS ;
    - gate_tied ICGx1_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
    - tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
    - reg_tied DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 1350 ) FS ;
END COMPONENTS

PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 1152 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 2160 ) N ;
    - gate_enable + NET gate_enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 3240 ) N ;
    - gate_request + NET gate_request + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 6480 ) N ;
    - test_hold + NET test_hold + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 4320 ) N ;
    - stray_clock + NET stray_clock + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 5400 ) N ;
END PINS

NETS 11 ;
    - clk_core ( PIN clk_core ) ( clock_buffer A ) + USE CLOCK ;
    - clock_root ( clock_buffer Y ) ( reg_direct CLK ) ( gate_open CLK ) ( gate_closed CLK ) ( gate_tied CLK ) + USE CLOCK ;
    - clock_open ( gate_open GCLK ) ( reg_open CLK ) + USE CLOCK ;
    - clock_closed ( gate_closed GCLK ) ( reg_closed CLK ) + USE CLOCK ;
    - clock_tied ( gate_tied GCLK ) ( reg_tied CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( gate_open SE ) + USE SIGNAL ;
    - gate_enable ( PIN gate_enable ) ( gate_closed ENA ) + USE SIGNAL ;
    - gate_request ( PIN gate_request ) ( gate_open ENA ) ( gate_tied ENA ) + USE SIGNAL ;
    - test_hold ( PIN test_hold ) ( gate_closed SE ) + USE SIGNAL ;
    - tied_high ( tie_high H ) ( gate_tied SE ) + USE SIGNAL ;
    - stray_clock ( PIN stray_clock ) ( reg_stray CLK ) + USE SIGNAL ;
END NETS

END DESIGN
