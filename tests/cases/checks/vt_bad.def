# Three of five logic cells are SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;

COMPONENTS 8 ;
    - buffer_a BUFx4_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - buffer_b BUFx4_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
    - logic_a AO22x1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - logic_b AO22x1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - reg_a DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - tap_a TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - fill_a FILLER_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - decap_a DECAPx2_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
END COMPONENTS

END DESIGN
