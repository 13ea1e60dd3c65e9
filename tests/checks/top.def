VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN atcam ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1124000 166000 ) ;
ROW ROW_0 asap7sc7p5t 1080 16200 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 16470 FS DO 300 BY 1 STEP 54 0 ;
TRACKS X 12 DO 23000 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 3400 STEP 48 LAYER M4 ;
COMPONENTS 10 ;
    - u_bank0 atcam_bank + FIXED ( 30000 16200 ) N ;
    - u_bank1 atcam_bank + FIXED ( 216000 16200 ) N ;
    - u_bank2 atcam_bank + FIXED ( 402000 16200 ) N ;
    - u_bank3 atcam_bank + FIXED ( 588000 16200 ) N ;
    - u_rstore atcam_rstore + FIXED ( 774000 16200 ) N ;
    - chain13 SDFHx1_ASAP7_75t_R + PLACED ( 2160 16200 ) N ;
    - chain14 SDFHx1_ASAP7_75t_R + PLACED ( 4320 16200 ) N ;
    - chain15 SDFHx1_ASAP7_75t_R + PLACED ( 6480 16200 ) N ;
    - gate0 AND2x2_ASAP7_75t_R + PLACED ( 8640 16200 ) N ;
    - gate13 AND2x2_ASAP7_75t_R + PLACED ( 10800 16200 ) N ;
END COMPONENTS
PINS 16 ;
    - key_valid + NET key_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 100020 165958 ) N ;
    - key_data[0] + NET key_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 110004 165958 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 100020 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 562020 165958 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 60012 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 61020 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 62028 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 63036 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 64044 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 65004 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 66012 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 67020 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 68028 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 69036 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 70044 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 71004 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 72012 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( chain13 CLK ) ( chain14 CLK ) ( u_bank0 clk ) ( u_rstore clk ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( chain15 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( chain13 SE ) ( chain14 SE ) ( chain15 SE ) ( u_bank0 scan_en ) ( gate0 B ) ( gate13 B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_bank0 scan_in[0] ) + USE SIGNAL ;
    - bank0_scan_out ( u_bank0 scan_out[0] ) ( gate0 A ) + USE SIGNAL ;
    - gate0_y ( gate0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain13 SI ) + USE SIGNAL ;
    - chain13_q ( chain13 QN ) ( gate13 A ) + USE SIGNAL ;
    - gate13_y ( gate13 Y ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain14 SI ) + USE SIGNAL ;
    - chain14_q ( chain14 QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain15 SI ) + USE SIGNAL ;
    - chain15_q ( chain15 QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
END NETS
END DESIGN
