# Four rows of 5.4 um: 10 flops and 4 taps fill 52% of the core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsch_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
    - flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + PLACED ( 5400 1890 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
