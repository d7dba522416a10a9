VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_sensor
  CLASS BLOCK ;
  FOREIGN thermal_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 14.000 ;
  SYMMETRY X Y ;
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.912 13.520 6.936 14.000 ;
    END
  END enable
  PIN select
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.296 13.520 7.320 14.000 ;
    END
  END select
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.680 13.520 7.704 14.000 ;
    END
  END start
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 8.064 13.520 8.088 14.000 ;
    END
  END clk
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.448 13.520 8.472 14.000 ;
    END
  END done
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.832 13.520 8.856 14.000 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.216 13.520 9.240 14.000 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.600 13.520 9.624 14.000 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.984 13.520 10.008 14.000 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.368 13.520 10.392 14.000 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.752 13.520 10.776 14.000 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.136 13.520 11.160 14.000 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.520 13.520 11.544 14.000 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.904 13.520 11.928 14.000 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.288 13.520 12.312 14.000 ;
    END
  END code[9]
  PIN code[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.672 13.520 12.696 14.000 ;
    END
  END code[10]
  PIN code[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.056 13.520 13.080 14.000 ;
    END
  END code[11]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.200 3.200 19.800 3.744 ;
        RECT 0.200 12.160 19.800 12.704 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.200 1.216 19.800 1.760 ;
        RECT 0.200 10.176 19.800 10.720 ;
    END
  END VSS
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.200 6.720 19.800 7.264 ;
    END
  END VDDA
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.000 14.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 20.000 14.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 20.000 14.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 20.000 14.000 ;
  END
END thermal_sensor

END LIBRARY
