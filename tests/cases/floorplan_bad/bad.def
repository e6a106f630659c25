VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ntb_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 100008 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1852 BY 1 STEP 54 0 ;
TRACKS X 16 DO 1563 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 1563 STEP 64 LAYER M7 ;
COMPONENTS 3 ;
    - u_table fakeram_256x64 + FIXED ( 0 0 ) S ;
    - u_log fakeram_256x128 + FIXED ( 10000 16000 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 50004 0 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 84 12 ) + FIXED ( 0 50004 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -84 ) ( 12 0 ) + FIXED ( 40020 100008 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -84 ) ( 12 0 ) + FIXED ( 30012 100008 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M9 ( -20 -84 ) ( 20 0 ) + FIXED ( 60036 100008 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 20004 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 22020 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( u_flop CLK ) ( u_table clk ) ( u_log clk ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL
      + ROUTED M8 ( 10000 10000 ) ( 50000 * ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop D ) + USE SIGNAL
      + ROUTED M7 ( 144 10000 ) ( * 90000 ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
