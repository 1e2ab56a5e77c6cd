VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_faults ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 78000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 200 BY 1 STEP 54 0 ;
TRACKS X 16 DO 937 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 1218 STEP 64 LAYER M7 ;
COMPONENTS 5 ;
    - slow_a INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - slow_b INVx1_ASAP7_75t_SL + PLACED ( 2700 2160 ) N ;
    - regular INVx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - tap TAPCELL_ASAP7_75t_R + PLACED ( 3780 2160 ) N ;
    - fill FILLER_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 22000 2000 ) ( 22000 76000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 32 + SHAPE STRIPE ( 16 1000 ) ( 16 5000 ) ;
END SPECIALNETS
NETS 2 ;
    - reserved ( slow_a Y ) ( slow_b A )
      + ROUTED M7 ( 208 2000 ) ( 208 6000 ) ;
    - free ( slow_b Y ) ( regular A )
      + ROUTED M7 ( 272 2000 ) ( 272 6000 ) VIA67 ;
END NETS
END DESIGN
