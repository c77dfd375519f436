# A DEF cut short inside its components, which the check must not pass
VERSION 5.8 ;
DESIGN vrs_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 113454 135270 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 2079 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_row0 fakeram_256x128 + FIXED ( 540 50730 ) FN
