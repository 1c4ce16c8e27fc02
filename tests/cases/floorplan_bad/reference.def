VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nebo_vwr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 110000 ) ;

ROW ROW_0 asap7sc7p5t 1000 1080 N DO 1814 BY 400 STEP 54 270 ;

COMPONENTS 7 ;
    - u_slot_north fakeregfile_128x64 + PLACED ( 10000 60000 ) S ;
    - u_slot_south fakeregfile_128x64 + PLACED ( 20000 5000 ) S ;
    - u_slot_neighbour fakeregfile_128x64 + PLACED ( 30360 5000 ) FS ;
    - u_schedule fakeram7_128x64 + PLACED ( 60000 70000 ) N ;
    - u_first SDFHx1_ASAP7_75t_R + PLACED ( 40000 40000 ) N ;
    - u_second SDFHx1_ASAP7_75t_R + PLACED ( 41350 40000 ) N ;
    - u_third SDFHx1_ASAP7_75t_R + PLACED ( 42700 40000 ) N ;
END COMPONENTS

PINS 12 ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 95000 ) N ;
    - trc_out[0] + NET trc_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M8 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 100000 ) N ;
    - trc_in[0] + NET trc_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 0 ) N ;
    - paddr[0] + NET paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 10000 ) N ;
    - clk_line + NET clk_line + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 0 ) N ;
    - line_rst_n + NET line_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 90000 0 ) N ;
    - clk_trc + NET clk_trc + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 100000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 100000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 31000 100000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 32000 100000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 33000 100000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -500 -500 ) ( 500 500 ) + FIXED ( 50000 50000 ) N ;
END PINS

NETS 8 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SI ) + USE SIGNAL ;
    - first_q ( u_first QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_second SI ) + USE SIGNAL
      + ROUTED M2 ( 31000 99000 ) ( 41000 * ) VIA23 NEW M3 ( 41000 99000 ) ( * 40100 ) ;
    - second_q ( u_second QN ) ( u_third SI ) + USE SIGNAL
      + ROUTED M7 ( 41400 40100 ) ( 42700 * ) VIA78 NEW M8 ( 42700 40100 ) ( * 40200 ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_third QN ) + USE SIGNAL ;
    - clk_line ( PIN clk_line ) ( u_second CLK ) + USE CLOCK ;
    - clk_trc ( PIN clk_trc ) ( u_first CLK ) ( u_third CLK ) + USE CLOCK ;
    - trc_out[0] ( PIN trc_out[0] ) + USE SIGNAL ;
END NETS

END DESIGN
