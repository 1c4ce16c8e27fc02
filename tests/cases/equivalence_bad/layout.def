VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN equivalence_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

COMPONENTS 4 ;
    - data_out_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - data_out_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - output_0 INVx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - scan_tie TIELOx1_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
END COMPONENTS

PINS 10 ;
    - clk_line + NET clk_line + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 0 ) N ;
    - clk_trc + NET clk_trc + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 10000 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 18000 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 1000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 2000 0 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 3000 ) N ;
    - data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 6000 ) N ;
    - data_out[0] + NET data_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 3000 ) N ;
    - data_out[1] + NET data_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 6000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 3000 0 ) N ;
END PINS

NETS 9 ;
    - clk_line ( PIN clk_line ) ( data_out_0 CLK ) ( data_out_1 CLK ) + USE CLOCK ;
    - clk_trc ( PIN clk_trc ) + USE CLOCK ;
    - pclk ( PIN pclk ) + USE CLOCK ;
    - data_in[0] ( PIN data_in[0] ) ( data_out_0 D ) + USE SIGNAL ;
    - data_in[1] ( PIN data_in[1] ) ( data_out_1 D ) + USE SIGNAL ;
    - stored_0 ( data_out_0 QN ) ( output_0 A ) + USE SIGNAL ;
    - data_out[0] ( PIN data_out[0] ) ( output_0 Y ) + USE SIGNAL ;
    # data_out[1] lacks its inverter
    - data_out[1] ( PIN data_out[1] ) ( data_out_1 QN ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( scan_tie L ) + USE SIGNAL ;
END NETS

END DESIGN
