VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lef_views ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 15600 ) ;
TRACKS X 16 DO 187 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 243 STEP 64 LAYER M7 ;
PINS 8 ;
    - rgn_tvalid[0] + NET rgn_tvalid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4012 ) N ;
    - rgn_tdata[0] + NET rgn_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 4432 ) N ;
    - list_tvalid + NET list_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 11958 8012 ) N ;
    - list_tdata[0] + NET list_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 11965 8432 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6012 42 ) N ;
    - tdo + NET tdo + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6492 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -500 -7800 ) ( 500 7800 )
        + FIXED ( 3000 7800 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -500 -7800 ) ( 500 7800 )
        + FIXED ( 9000 7800 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1000 + SHAPE STRIPE ( 3000 0 ) ( 3000 15600 )
      NEW M8 1000 + SHAPE STRIPE ( 0 3000 ) ( 12000 3000 )
      NEW M9 1000 + SHAPE STRIPE ( 5000 12500 ) ( 6000 12500 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1000 + SHAPE STRIPE ( 9000 0 ) ( 9000 15600 )
      NEW M8 1000 + SHAPE STRIPE ( 0 9000 ) ( 12000 9000 ) ;
END SPECIALNETS
NETS 6 ;
    - rgn_tvalid[0] ( PIN rgn_tvalid[0] ) ;
    - rgn_tdata[0] ( PIN rgn_tdata[0] ) ;
    - list_tvalid ( PIN list_tvalid ) ;
    - list_tdata[0] ( PIN list_tdata[0] ) ;
    - clk ( PIN clk ) ;
    - tdo ( PIN tdo ) ;
END NETS
END DESIGN
