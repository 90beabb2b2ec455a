VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_ends_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 3240 ) ;
COMPONENTS 3 ;
    - hold6 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2160 1080 ) N ;
    - hold7 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 1080 ) N ;
    - state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - net1 ( hold6 Y ) ( state\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - net2 ( hold7 A ) + USE SIGNAL ;
END NETS
END DESIGN
