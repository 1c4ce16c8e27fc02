VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN timing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;

COMPONENTS 12 ;
    - u_line_root BUFx4_ASAP7_75t_SL + PLACED ( 20000 1080 ) N ;
    - u_line_first DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 5400 ) N ;
    - u_late_buf BUFx2_ASAP7_75t_SL + PLACED ( 24000 1080 ) N ;
    - u_line_late DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 5400 ) N ;
    - u_half_divider DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 2700 ) N ;
    - u_half_buf BUFx4_ASAP7_75t_SL + PLACED ( 22000 2700 ) N ;
    - u_half_first DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 8100 ) N ;
    - u_quarter_divider DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 4050 ) N ;
    - u_quarter_buf BUFx4_ASAP7_75t_SL + PLACED ( 22000 4050 ) N ;
    - u_quarter_first DFFHQNx1_ASAP7_75t_R + PLACED ( 26000 8100 ) N ;
    - u_trace DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 16200 ) N ;
    - u_apb DFFHQNx1_ASAP7_75t_R + PLACED ( 36000 1080 ) N ;
END COMPONENTS

PINS 3 ;
    - clk_line + NET clk_line + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 0 ) N ;
    - clk_trc + NET clk_trc + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 20000 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 38000 0 ) N ;
END PINS

NETS 14 ;
    - clk_line ( PIN clk_line ) ( u_line_root A ) + USE CLOCK ;
    - line_clock ( u_line_root Y ) ( u_line_first CLK ) ( u_late_buf A ) ( u_half_divider CLK ) + USE CLOCK ;
    - late_clock ( u_late_buf Y ) ( u_line_late CLK ) + USE CLOCK
      + ROUTED M2 ( 24400 1296 ) ( 30400 * )
      NEW M3 ( 30400 1296 ) ( * 5616 ) ;
    - half_toggle ( u_half_divider QN ) ( u_half_divider D ) ( u_half_buf A ) + USE SIGNAL ;
    - half_clock ( u_half_buf Y ) ( u_half_first CLK ) ( u_quarter_divider CLK ) + USE CLOCK ;
    - quarter_toggle ( u_quarter_divider QN ) ( u_quarter_divider D ) ( u_quarter_buf A ) + USE SIGNAL ;
    - quarter_clock ( u_quarter_buf Y ) ( u_quarter_first CLK ) + USE CLOCK ;
    - line_data ( u_line_first QN ) ( u_half_first D ) + USE SIGNAL
      + ROUTED M2 ( 10400 5616 ) ( 14400 * )
      NEW M3 ( 14400 5616 ) ( * 8316 ) ;
    - half_data ( u_half_first QN ) ( u_line_first D ) + USE SIGNAL ;
    - line_late_data ( u_line_late QN ) ( u_quarter_first D ) + USE SIGNAL ;
    - quarter_data ( u_quarter_first QN ) ( u_line_late D ) + USE SIGNAL ;
    - clk_trc ( PIN clk_trc ) ( u_trace CLK ) + USE CLOCK ;
    - trace_data ( u_trace QN ) ( u_trace D ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( u_apb CLK ) ( u_apb D ) + USE CLOCK ;
END NETS

END DESIGN
