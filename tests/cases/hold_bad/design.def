VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

COMPONENTS 4 ;
    - u_launch SDFHx1_ASAP7_75t_R + PLACED ( 4000 2700 ) N ;
    - rebuffer0 HB1xp67_ASAP7_75t_R + PLACED ( 8000 2700 ) N ;
    - u_capture SDFHx1_ASAP7_75t_R + PLACED ( 12000 2700 ) N ;
    - FILLER_0_0 DECAPx2_ASAP7_75t_R + PLACED ( 16000 2700 ) N ;
END COMPONENTS

PINS 3 ;
    - clk_line + NET clk_line + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 2000 0 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 4000 0 ) N ;
END PINS

NETS 5 ;
    - clk_line ( PIN clk_line ) ( u_launch CLK ) ( u_capture CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_launch SE ) ( u_capture SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_launch SI ) ( u_launch D ) ( u_capture D ) + USE SIGNAL ;
    - scan_link ( u_launch QN ) ( rebuffer0 A ) + USE SIGNAL ;
    - scan_delayed ( rebuffer0 Y ) ( u_capture SI ) + USE SIGNAL ;
END NETS

END DESIGN
