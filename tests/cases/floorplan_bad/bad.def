# Deliberately bad floorplan: check_floorplan must reject it (make check-floorplan-bad).
# A square die, a rotated SRAM, a cell in its halo, pins on the south edge and on M3,
# no power mesh and a flop without scan.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dprx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100440 100440 ) ;

ROW row_0 asap7sc7p5t 4320 4320 N DO 1700 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 4320 95850 FS DO 1700 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
- u_ram fakeram7_256x34 + FIXED ( 30240 21600 ) W ;
- u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 28080 21870 ) N ;
END COMPONENTS

PINS 2 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 500 )
    + PLACED ( 50016 0 ) N ;
- lane_data[0] + NET lane_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M3 ( -9 -500 ) ( 9 0 )
    + PLACED ( 20007 100440 ) N ;
END PINS

NETS 2 ;
- clk_core ( PIN clk_core ) ( u_flop CLK ) ( u_ram clk ) ;
- lane_data[0] ( PIN lane_data[0] ) ( u_flop D ) ;
END NETS

END DESIGN
