# Shader return pins and one skid buffer entry as placed in release 1.0
# (53676b9), with ret_data[0] moved west of ret_tag[0] out of order
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 507492 253800 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 9378 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_return.skid_data\[0\]\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 148446 196290 ) FS ;
END COMPONENTS
PINS 4 ;
    - ret_valid + NET ret_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 139212 253758 ) N ;
    - ret_ready + NET ret_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 139308 253758 ) N ;
    - ret_tag[0] + NET ret_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 139404 253758 ) N ;
    - ret_data[0] + NET ret_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 139356 253758 ) N ;
END PINS
END DESIGN
