VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lerici_sch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 149904 209520 ) ;

COMPONENTS 18 ;
    - g_output\[0\].u_arbiter.u_sram.u_macro fakeregfile_128x64 + FIRM ( 33912 14040 ) N ;
    - g_output\[1\].u_arbiter.u_sram.u_macro fakeregfile_128x64 + FIRM ( 70632 14040 ) N ;
    - g_output\[2\].u_arbiter.u_sram.u_macro fakeregfile_128x64 + FIRM ( 107352 14040 ) N ;
    - g_output\[3\].u_arbiter.u_sram.u_macro fakeregfile_128x64 + FIRM ( 140832 14040 ) N ;
    - g_output\[4\].u_arbiter.u_sram.u_macro fakeregfile_128x64 + FIRM ( 33912 55080 ) N ;
    - g_output\[5\].u_arbiter.u_sram.u_macro fakeregfile_128x64 + FIRM ( 70632 55080 ) FS ;
    - g_output\[6\].u_arbiter.u_sram.u_macro fakeregfile_128x64 + FIRM ( 107352 55080 ) N ;
    - g_output\[7\].u_arbiter.u_sram.u_macro fakeregfile_128x64 + FIRM ( 140832 55080 ) N ;
    - g_output\[8\].u_arbiter.u_sram.u_macro fakeregfile_128x64 + FIRM ( 33912 114480 ) N ;
    - g_output\[9\].u_arbiter.u_sram.u_macro fakeregfile_128x64 + FIRM ( 70632 114480 ) N ;
    - g_output\[10\].u_arbiter.u_sram.u_macro fakeregfile_128x64 + FIRM ( 107352 114480 ) N ;
    - g_output\[11\].u_arbiter.u_sram.u_macro fakeregfile_128x64 + FIRM ( 140832 114480 ) N ;
    - g_output\[12\].u_arbiter.u_sram.u_macro fakeregfile_128x64 + FIRM ( 33912 155520 ) N ;
    - g_output\[13\].u_arbiter.u_sram.u_macro fakeregfile_128x64 + FIRM ( 70632 155520 ) N ;
    - g_output\[14\].u_arbiter.u_sram.u_macro fakeregfile_128x64 + FIRM ( 107352 155520 ) N ;
    - g_output\[15\].u_arbiter.u_sram.u_macro fakeregfile_128x64 + FIRM ( 140832 155520 ) N ;
    - u_sensor thermal_sensor + FIRM ( 95000 120000 ) N ;
    - g_output\[0\].u_arbiter.head_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 20000 30000 ) N ;
END COMPONENTS

PINS 7 ;
    - req_valid[0] + NET req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 0 3000 ) N ;
    - gnt_link[0] + NET gnt_link[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 149904 3500 ) N ;
    - xbar_setting[0] + NET xbar_setting[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 149904 4000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 74952 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 80000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 81000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 82000 0 ) N ;
END PINS

NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_output\[0\].u_arbiter.head_q\[0\] SI ) ;
    - clk ( PIN clk ) ( g_output\[0\].u_arbiter.head_q\[0\] CLK ) ;
END NETS

END DESIGN
