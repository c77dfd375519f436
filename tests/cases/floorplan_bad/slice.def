# A placed slice with one fault of each kind that check_floorplan.py holds
# a slice to; the file expected lists them.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrs_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 113454 135270 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 2079 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 134460 FS DO 2079 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_row0 fakeram_256x128 + FIXED ( 540 50730 ) N + HALO 540 540 540 540 ;
    - u_row1 fakeram_256x128 + FIXED ( 96186 50730 ) N + HALO 540 540 540 540 ;
    - u_bank0 fakeregfile_128x64 + FIXED ( 27000 540 ) FN + HALO 540 540 540 540 ;
    - u_bank1 fakeregfile_128x64 + FIXED ( 47360 540 ) N ;
    - u_bank2 fakeregfile_128x64 + FIXED ( 56800 540 ) FN + HALO 540 540 540 540 ;
    - u_bank3 fakeregfile_128x64 + FIXED ( 71160 540 ) N + HALO 540 540 540 540 ;
    - flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 60000 ) N ;
    - inv0 INVx1_ASAP7_75t_R + PLACED ( 2000 50300 ) N ;
END COMPONENTS
PINS 6 ;
    - beat_valid + NET beat_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60012 42 ) N ;
    - wb_valid + NET wb_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30012 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 56748 135228 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 20016 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21012 42 ) N ;
    - spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 70012 ) N ;
END PINS
NETS 4 ;
    - beat_valid ( PIN beat_valid ) ( flop0 D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( flop0 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( inv0 A ) + USE SIGNAL ;
    - wb_valid ( PIN wb_valid ) ( flop0 QN ) + USE SIGNAL ;
END NETS
END DESIGN
