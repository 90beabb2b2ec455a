# A placed partition cut short inside its components
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_counts_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - input_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - capture DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
