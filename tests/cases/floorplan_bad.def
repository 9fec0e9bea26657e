VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfe_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64320 44320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 41850 FS DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - buffer_0 fakeregfile_128x64 + FIXED ( 2160 5400 ) N ;
    - near_macro SDFHx1_ASAP7_75t_L + PLACED ( 11000 5400 ) N ;
    - ring_flop SDFHx1_ASAP7_75t_L + PLACED ( 30000 20000 ) N ;
    - core_flop SDFHx1_ASAP7_75t_L + PLACED ( 40000 20000 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30000 24 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30000 44296 ) S ;
    - rx_valid[0] + NET rx_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M8 ( -12 0 ) ( 12 48 ) + PLACED ( 64296 20000 ) W ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20000 24 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 22000 24 ) N ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( core_flop CLK ) ( ring_flop CLK ) ;
    - scan_in[16] ( PIN scan_in[16] ) ( core_flop SI ) ;
    - link ( core_flop QN ) ( ring_flop SI ) ;
    - scan_out[16] ( PIN scan_out[16] ) ( ring_flop QN ) ;
    - rx_valid[0] ( PIN rx_valid[0] ) ( near_macro D ) ;
END NETS
END DESIGN
