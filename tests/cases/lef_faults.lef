# Abstract of lef_views.def with six planted faults, for the self-test of scripts/check_lef.py
# list_tvalid off its edge, rgn_tdata[0] one track up, an M7 obstruction over a reserved track, a hole in M3, an M8 strap left out,
# and no obstruction for the M9 square beside the supply pins
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lef_views
  CLASS BLOCK ;
  FOREIGN lef_views 0 0 ;
  ORIGIN 0 0 ;
  SIZE 12.000 BY 15.600 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.000 0.000 6.024 0.084 ;
    END
  END clk
  PIN list_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.930 8.416 12.000 8.448 ;
    END
  END list_tdata[0]
  PIN list_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.916 8.000 11.000 8.024 ;
    END
  END list_tvalid
  PIN rgn_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 4.480 0.070 4.512 ;
    END
  END rgn_tdata[0]
  PIN rgn_tvalid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.000 0.084 4.024 ;
    END
  END rgn_tvalid[0]
  PIN tdo
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.480 0.000 6.504 0.084 ;
    END
  END tdo
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2.500 0.000 3.500 15.600 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 8.500 0.000 9.500 15.600 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 12.000 15.600 ;
    LAYER M2 ;
      RECT 0.000 0.000 12.000 15.600 ;
    LAYER M3 ;
      RECT 0.000 0.000 12.000 7.000 ;
      RECT 0.000 8.000 12.000 15.600 ;
    LAYER M4 ;
      RECT 0.000 0.000 12.000 3.976 ;
      RECT 0.000 4.048 12.000 7.976 ;
      RECT 0.000 7.976 11.892 8.048 ;
      RECT 0.000 8.048 12.000 15.600 ;
      RECT 0.108 3.976 12.000 4.048 ;
    LAYER M5 ;
      RECT 0.000 0.000 5.976 0.108 ;
      RECT 0.000 0.108 12.000 15.600 ;
      RECT 6.048 0.000 6.456 0.108 ;
      RECT 6.528 0.000 12.000 0.108 ;
    LAYER M6 ;
      RECT 0.000 0.000 12.000 4.384 ;
      RECT 0.000 4.480 12.000 8.384 ;
      RECT 0.000 8.384 11.898 8.480 ;
      RECT 0.000 8.480 12.000 15.600 ;
      RECT 0.102 4.384 12.000 4.480 ;
    LAYER M7 ;
      RECT 0.064 0.000 0.256 15.600 ;
      RECT 0.256 0.000 0.352 15.600 ;
      RECT 0.448 0.000 0.544 15.600 ;
      RECT 0.640 0.000 0.736 15.600 ;
      RECT 0.832 0.000 0.928 15.600 ;
      RECT 1.024 0.000 1.120 15.600 ;
      RECT 1.216 0.000 1.312 15.600 ;
      RECT 1.408 0.000 1.504 15.600 ;
      RECT 1.600 0.000 1.696 15.600 ;
      RECT 1.792 0.000 1.888 15.600 ;
      RECT 1.984 0.000 2.080 15.600 ;
      RECT 2.176 0.000 2.272 15.600 ;
      RECT 2.368 0.000 2.464 15.600 ;
      RECT 2.560 0.000 2.656 15.600 ;
      RECT 2.752 0.000 2.848 15.600 ;
      RECT 2.944 0.000 3.040 15.600 ;
      RECT 3.136 0.000 3.232 15.600 ;
      RECT 3.328 0.000 3.424 15.600 ;
      RECT 3.520 0.000 3.616 15.600 ;
      RECT 3.712 0.000 3.808 15.600 ;
      RECT 3.904 0.000 4.000 15.600 ;
      RECT 4.096 0.000 4.192 15.600 ;
      RECT 4.288 0.000 4.384 15.600 ;
      RECT 4.480 0.000 4.576 15.600 ;
      RECT 4.672 0.000 4.768 15.600 ;
      RECT 4.864 0.000 4.960 15.600 ;
      RECT 5.056 0.000 5.152 15.600 ;
      RECT 5.248 0.000 5.344 15.600 ;
      RECT 5.440 0.000 5.536 15.600 ;
      RECT 5.632 0.000 5.728 15.600 ;
      RECT 5.824 0.000 5.920 15.600 ;
      RECT 6.016 0.000 6.112 15.600 ;
      RECT 6.208 0.000 6.304 15.600 ;
      RECT 6.400 0.000 6.496 15.600 ;
      RECT 6.592 0.000 6.688 15.600 ;
      RECT 6.784 0.000 6.880 15.600 ;
      RECT 6.976 0.000 7.072 15.600 ;
      RECT 7.168 0.000 7.264 15.600 ;
      RECT 7.360 0.000 7.456 15.600 ;
      RECT 7.552 0.000 7.648 15.600 ;
      RECT 7.744 0.000 7.840 15.600 ;
      RECT 7.936 0.000 8.032 15.600 ;
      RECT 8.128 0.000 8.224 15.600 ;
      RECT 8.320 0.000 8.416 15.600 ;
      RECT 8.512 0.000 8.608 15.600 ;
      RECT 8.704 0.000 8.800 15.600 ;
      RECT 8.896 0.000 8.992 15.600 ;
      RECT 9.088 0.000 9.184 15.600 ;
      RECT 9.280 0.000 9.376 15.600 ;
      RECT 9.472 0.000 9.568 15.600 ;
      RECT 9.664 0.000 9.760 15.600 ;
      RECT 9.856 0.000 9.952 15.600 ;
      RECT 10.048 0.000 10.144 15.600 ;
      RECT 10.240 0.000 10.336 15.600 ;
      RECT 10.432 0.000 10.528 15.600 ;
      RECT 10.624 0.000 10.720 15.600 ;
      RECT 10.816 0.000 10.912 15.600 ;
      RECT 11.008 0.000 11.104 15.600 ;
      RECT 11.200 0.000 11.296 15.600 ;
      RECT 11.392 0.000 11.488 15.600 ;
      RECT 11.584 0.000 11.680 15.600 ;
      RECT 11.776 0.000 11.872 15.600 ;
      RECT 11.968 0.000 12.000 15.600 ;
    LAYER M8 ;
      RECT 0.000 2.500 12.000 3.500 ;
  END
END lef_views

END LIBRARY
