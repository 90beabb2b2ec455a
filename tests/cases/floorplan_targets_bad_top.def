# Eight partitions in two rows; the channel between u_port1 and u_port2 is 20 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cresset_tsch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 470000 170000 ) ;
COMPONENTS 8 ;
    - u_port0 tsch_port + FIXED ( 10000 110000 ) N ;
    - u_port4 tsch_port + FIXED ( 10000 10000 ) FS ;
    - u_port1 tsch_port + FIXED ( 120000 110000 ) N ;
    - u_port5 tsch_port + FIXED ( 120000 10000 ) FS ;
    - u_port2 tsch_port + FIXED ( 240000 110000 ) N ;
    - u_port6 tsch_port + FIXED ( 240000 10000 ) FS ;
    - u_port3 tsch_port + FIXED ( 350000 110000 ) N ;
    - u_port7 tsch_port + FIXED ( 350000 10000 ) FS ;
END COMPONENTS
END DESIGN
