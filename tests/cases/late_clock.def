VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN late_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - early_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
    - late_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 16000 2160 ) N ;
    - delay_1 BUFx2_ASAP7_75t_L + PLACED ( 2000 4320 ) N ;
    - delay_2 BUFx2_ASAP7_75t_L + PLACED ( 4000 4320 ) N ;
    - delay_3 BUFx2_ASAP7_75t_L + PLACED ( 6000 4320 ) N ;
    - delay_4 BUFx2_ASAP7_75t_L + PLACED ( 8000 4320 ) N ;
    - delay_5 BUFx2_ASAP7_75t_L + PLACED ( 10000 4320 ) N ;
    - delay_6 BUFx2_ASAP7_75t_L + PLACED ( 12000 4320 ) N ;
    - delay_7 BUFx2_ASAP7_75t_L + PLACED ( 14000 4320 ) N ;
    - delay_8 BUFx2_ASAP7_75t_L + PLACED ( 16000 4320 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2000 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4000 0 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6000 0 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( early_flop CLK ) ( delay_1 A ) ;
    - clk_1 ( delay_1 Y ) ( delay_2 A ) ;
    - clk_2 ( delay_2 Y ) ( delay_3 A ) ;
    - clk_3 ( delay_3 Y ) ( delay_4 A ) ;
    - clk_4 ( delay_4 Y ) ( delay_5 A ) ;
    - clk_5 ( delay_5 Y ) ( delay_6 A ) ;
    - clk_6 ( delay_6 Y ) ( delay_7 A ) ;
    - clk_7 ( delay_7 Y ) ( delay_8 A ) ;
    - clk_8 ( delay_8 Y ) ( late_flop CLK ) ;
    - d ( PIN d ) ( early_flop D ) ;
    - q ( early_flop QN ) ( late_flop D ) ;
END NETS
END DESIGN
