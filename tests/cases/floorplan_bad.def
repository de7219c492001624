VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rpb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 443016 341010 ) ;
TRACKS Y 16 DO 5328 STEP 64 LAYER M6 ;
TRACKS X 16 DO 6922 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
    - u_buffer.g_bank\[0\].g_half\[0\].u_ram.u_macro fakeram7_256x256 + FIXED ( 277362 92544 ) N ;
    - u_buffer.g_bank\[0\].g_half\[1\].u_ram.u_macro fakeram7_256x256 + FIXED ( 320612 92544 ) N ;
    - u_buffer.g_bank\[1\].g_half\[0\].u_ram.u_macro fakeram7_256x256 + FIXED ( 300000 250000 ) FN ;
    - u_match.stage\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 350000 200000 ) N ;
END COMPONENTS
PINS 2 ;
    - rsp_tdata[0] + NET rsp_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + PLACED ( 150 170000 ) N ;
    - drn_tvalid + NET drn_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 -150 ) ( 12 150 )
        + PLACED ( 250000 150 ) N ;
END PINS
NETS 2 ;
    - rsp_tdata[0] ( PIN rsp_tdata[0] ) ( u_match.stage\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - drn_tvalid ( PIN drn_tvalid ) ( u_match.stage\[0\]$_DFF_P_ QN ) + USE SIGNAL
      + ROUTED M8 ( 250000 150 ) ( 250000 200000 ) ;
END NETS
END DESIGN
