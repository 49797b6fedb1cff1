VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN belluno_cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 171612 108000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3098 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 3098 BY 1 STEP 54 0 ;
ROW ROW_383 asap7sc7p5t 2160 105570 N DO 3098 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_iter1.u_bank0.u_ram.u_macro fakeregfile_128x64 + FIXED ( 21060 72240 ) FN ;
    - u_iter1.u_bank1.u_ram.u_macro fakeregfile_128x64 + FIXED ( 21060 2160 ) N ;
    - u_iter2.u_bank0.u_ram.u_macro fakeregfile_128x64 + FIXED ( 104706 70080 ) FN ;
    - u_iter2.u_bank1.u_ram.u_macro fakeregfile_128x64 + FIXED ( 104706 2160 ) FN ;
    - u_iter1.u_clipper.s01_x_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 10000 50220 ) N ;
    - u_iter1.u_clipper.s01_x_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 11080 50220 ) N ;
    - u_iter1.u_tap_line.t00_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 40000 40500 ) N ;
    - u_iter1.u_bank1.coef_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 30000 20250 ) N ;
    - u_ahb_regs.thresh1_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 5000 80190 ) N ;
    - u_obs_pipe.bank1_q\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 85000 100170 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) FS ;
END COMPONENTS
PINS 11 ;
    - s_axis_tdata\[0\] + NET s_axis_tdata\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 54000 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 54384 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 62000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 40000 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 40384 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 39600 ) N ;
    - scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 38000 ) N ;
    - scan_out\[0\] + NET scan_out\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 37600 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 70000 ) N ;
    - obs_in_data\[0\] + NET obs_in_data\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 120000 108000 ) N ;
    - obs_out_data\[0\] + NET obs_out_data\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 -12 ) ( 12 12 )
        + PLACED ( 85800 0 ) N ;
END PINS
NETS 4 ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( u_ahb_regs.thresh1_q\[0\] SI ) ;
    - scan_out\[0\] ( PIN scan_out[0] ) ( u_ahb_regs.thresh1_q\[0\] QN ) ;
    - scan_en ( PIN scan_en ) ( u_iter1.u_clipper.s01_x_q\[0\] SE ) ( u_iter1.u_clipper.s01_x_q\[1\] SE ) ( u_iter1.u_tap_line.t00_q\[0\] SE ) ( u_iter1.u_bank1.coef_q\[0\] SE ) ( u_ahb_regs.thresh1_q\[0\] SE ) ;
    - chain1_link ( u_iter1.u_clipper.s01_x_q\[0\] QN ) ( u_iter1.u_clipper.s01_x_q\[1\] SI ) ;
END NETS
END DESIGN
