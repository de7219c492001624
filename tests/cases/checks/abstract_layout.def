# Small L-shaped layout for the abstract check: a pin on each of four edges, two M9 straps, one cell
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rpb_top ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 20000 16000 ) ;
TRACKS Y 12 DO 333 STEP 48 LAYER M4 ;
TRACKS X 45 DO 554 STEP 36 LAYER M4 ;
TRACKS X 12 DO 417 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 333 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 63 STEP 256 LAYER M6 ;
TRACKS Y 80 DO 63 STEP 256 LAYER M6 ;
TRACKS Y 144 DO 62 STEP 256 LAYER M6 ;
TRACKS X 12 DO 417 STEP 48 LAYER M6 ;
TRACKS X 16 DO 79 STEP 256 LAYER M7 ;
TRACKS X 80 DO 78 STEP 256 LAYER M7 ;
TRACKS X 144 DO 78 STEP 256 LAYER M7 ;
TRACKS Y 16 DO 250 STEP 64 LAYER M7 ;

COMPONENTS 1 ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 2106 2160 ) N ;
END COMPONENTS

PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -400 -7000 ) ( 400 7000 )
        + FIXED ( 2400 8000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -400 -7000 ) ( 400 7000 )
        + FIXED ( 6400 8000 ) N ;
    - a_in + NET a_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 2412 ) N ;
    - b_out + NET b_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 2892 150 ) N ;
    - c_in + NET c_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 13452 8550 ) N ;
    - d_out + NET d_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 11846 12012 ) N ;
END PINS

BLOCKAGES 10 ;
    - LAYER M1 RECT ( 12096 8800 ) ( 20000 16000 ) ;
    - LAYER M2 RECT ( 12096 8800 ) ( 20000 16000 ) ;
    - LAYER M3 RECT ( 12096 8800 ) ( 20000 16000 ) ;
    - LAYER M4 RECT ( 12096 8800 ) ( 20000 16000 ) ;
    - LAYER M5 RECT ( 12096 8800 ) ( 20000 16000 ) ;
    - LAYER M6 RECT ( 12096 8800 ) ( 20000 16000 ) ;
    - LAYER M7 RECT ( 12096 8800 ) ( 20000 16000 ) ;
    - LAYER M8 RECT ( 12096 8800 ) ( 20000 16000 ) ;
    - LAYER M9 RECT ( 12096 8800 ) ( 20000 16000 ) ;
    - PLACEMENT RECT ( 12096 8800 ) ( 20000 16000 ) ;
END BLOCKAGES

SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( u_buffer VDD ) + USE POWER
      + ROUTED M9 800 + SHAPE STRIPE ( 2400 1000 ) ( 2400 15000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 11000 2430 ) ;
    - VSS ( PIN VSS ) ( u_buffer VSS ) + USE GROUND
      + ROUTED M9 800 + SHAPE STRIPE ( 6400 1000 ) ( 6400 15000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 11000 2160 ) ;
END SPECIALNETS

NETS 5 ;
    - a_in ( PIN a_in ) ( u_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 150 2412 ) ( 2124 2412 ) ;
    - b_out ( PIN b_out ) ( u_buffer Y ) + USE SIGNAL
      + ROUTED M5 ( 2892 150 ) ( 2892 2412 ) ;
    - c_in ( PIN c_in ) + USE SIGNAL
      + ROUTED M5 ( 13452 8550 ) ( 13452 6000 ) ;
    - d_out ( PIN d_out ) + USE SIGNAL
      + ROUTED M4 ( 11846 12012 ) ( 9000 12012 ) ;
    - spine + USE SIGNAL
      + ROUTED M6 ( 1000 80 ) ( 5000 80 )
      NEW M7 ( 144 1000 ) ( 144 5000 ) ;
END NETS

END DESIGN
