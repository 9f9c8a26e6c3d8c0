VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 320 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 3240 2430 ) FS ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 5400 2430 ) FS ;
    - flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 3240 2700 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 5400 2700 ) N ;
    - gate_0 ICGx1_ASAP7_75t_L + PLACED ( 8100 2160 ) N ;
END COMPONENTS
PINS 11 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 3000 0 ) N ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + FIXED ( 0 5000 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 84 )
        + FIXED ( 9000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 12000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 12480 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 12960 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 13440 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 13920 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 14400 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 14880 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 15360 0 ) N ;
END PINS
NETS 14 ;
    - core_clk ( PIN core_clk ) ( gate_0 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) + USE SIGNAL ;
    - op_valid ( PIN op_valid ) ( flop_0 D ) ( gate_0 ENA ) + USE SIGNAL ;
    - gate_test ( gate_0 SE ) + USE SIGNAL ;
    - gated_clk ( gate_0 GCLK ) ( flop_1 CLK ) + USE SIGNAL ;
    - stray_clk ( flop_0 CLK ) + USE SIGNAL ;
    - res_data[0] ( PIN res_data[0] ) ( flop_5 QN ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - chain_0 ( flop_0 QN ) ( flop_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_1 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_2 SI ) + USE SIGNAL ;
    - chain_1 ( flop_2 QN ) ( flop_3 SI ) ( flop_4 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop_3 QN ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( flop_4 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
END NETS
END DESIGN
