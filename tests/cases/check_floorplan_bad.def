VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsch_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 360 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - u_rx.data_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_rx.data_1 SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_rx.g_sync.meta SDFHx1_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
    - spare_buffer BUFx2_ASAP7_75t_R + PLACED ( 21000 9000 ) N ;
END COMPONENTS
PINS 5 ;
    - port_clk + NET port_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 10812 10800 ) S ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 4812 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 1212 10800 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 0 ) ( 12 48 ) + PLACED ( 20412 10800 ) S ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 21600 5412 ) W ;
END PINS
NETS 6 ;
    - port_clk ( PIN port_clk ) ( u_rx.data_0 CLK ) ( u_rx.data_1 CLK ) ( u_rx.g_sync.meta CLK ) + USE SIGNAL ;
    - rx_data[0] ( PIN rx_data[0] ) ( u_rx.data_0 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_rx.data_0 SI ) + USE SIGNAL ;
    - data_0_q ( u_rx.data_0 QN ) ( u_rx.data_1 D ) ( u_rx.data_1 SI ) + USE SIGNAL ;
    - data_1_q ( u_rx.data_1 QN ) ( u_rx.g_sync.meta SI ) ( u_rx.g_sync.meta D ) + USE SIGNAL ;
    - meta_q ( u_rx.g_sync.meta QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
