VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN area_classes_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - _1001_ NOR2x1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - input7 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6480 1080 ) N ;
    - spare_buffer BUFx2_ASAP7_75t_R + PLACED ( 8640 1350 ) FS ;
END COMPONENTS
END DESIGN
