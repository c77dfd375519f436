# A top whose repeater output runs on M4 across its block, which the bus
# layout check must report as a crossing
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 3 ;
    - u_slice0 case_block + FIXED ( 50000 50000 ) N ;
    - u_repeater BUFx2_ASAP7_75t_R + PLACED ( 40000 20000 ) N ;
    - u_station DFFHQNx1_ASAP7_75t_R + PLACED ( 180000 20000 ) N ;
END COMPONENTS
PINS 1 ;
    - wb_ready_in + NET wb_ready_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - block_valid ( u_slice0 wb_valid ) ( u_repeater A ) + USE SIGNAL
      + ROUTED M5 ( 100012 50028 ) ( * 30000 )
      NEW M4 ( 40500 30000 ) ( 100012 * ) ;
    - station_valid ( u_repeater Y ) ( u_station D ) + USE SIGNAL
      + ROUTED M4 ( 40500 90000 ) ( 180500 * )
      NEW M5 ( 40500 20000 ) ( * 90000 )
      NEW M5 ( 180500 20000 ) ( * 90000 ) ;
    - wb_ready_in ( PIN wb_ready_in ) ( u_slice0 wb_ready ) + USE SIGNAL
      + ROUTED M5 ( 110012 0 ) ( * 50028 ) ;
END NETS
END DESIGN
