VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lerici_sch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130032 181440 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_sensor thermal_sensor + FIXED ( 90000 140000 ) N ;
    - inside_halo BUFx2_ASAP7_75t_SL + PLACED ( 88000 139000 ) N ;
    - fast_one INVx1_ASAP7_75t_SL + PLACED ( 10000 1080 ) N ;
    - fast_two INVx1_ASAP7_75t_SL + PLACED ( 12000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - req_valid[0] + NET req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 130032 20000 ) N ;
    - gnt_link[0] + NET gnt_link[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 10000 ) N ;
    - xbar_setting[0] + NET xbar_setting[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 130032 30000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 0 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 1 ;
    - crossing ( inside_halo Y ) ( fast_one A )
      + ROUTED M2 ( 80000 147000 ) ( 120000 * )
      NEW M3 ( 100000 130000 ) ( * 160000 ) ;
END NETS
END DESIGN
