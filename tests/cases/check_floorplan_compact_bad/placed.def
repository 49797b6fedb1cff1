VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN belluno_cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 162000 101250 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 2920 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 2920 BY 1 STEP 54 0 ;
ROW ROW_358 asap7sc7p5t 2160 98820 FS DO 2920 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_iter1.u_bank0.u_ram.u_macro fakeregfile_128x64 + FIXED ( 20952 65472 ) FN ;
    - u_iter1.u_bank1.u_ram.u_macro fakeregfile_128x64 + FIXED ( 20952 2160 ) FN ;
    - u_iter2.u_bank0.u_ram.u_macro fakeregfile_128x64 + FIXED ( 99792 65472 ) FN ;
    - u_iter2.u_bank1.u_ram.u_macro fakeregfile_128x64 + FIXED ( 99792 2160 ) FN ;
    - u_ahb_regs.thresh1_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 40000 48060 ) N ;
    - u_iter1.u_clipper.s01_x_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 44050 48060 ) N ;
    - u_iter1.u_tap_line.t00_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 48100 48060 ) N ;
    - u_iter1.u_bank0.acc_q_q\[0\]\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 52150 48060 ) N ;
    - u_iter2.u_clipper.s01_x_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 56200 48060 ) N ;
    - u_iter2.u_tap_line.t00_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 60250 48060 ) N ;
    - u_iter2.u_subtract.sub1_data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 64300 48060 ) N ;
    - u_obs_pipe.obs_in_data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 68350 48060 ) N ;
END COMPONENTS
PINS 38 ;
    - scan_out\[0\] + NET scan_out\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42 38244 ) N ;
    - scan_out\[1\] + NET scan_out\[1\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 35 37868 ) N ;
    - scan_out\[2\] + NET scan_out\[2\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42 37515 ) N ;
    - scan_out\[3\] + NET scan_out\[3\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 35 37139 ) N ;
    - scan_out\[4\] + NET scan_out\[4\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42 36786 ) N ;
    - scan_out\[5\] + NET scan_out\[5\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 35 36410 ) N ;
    - scan_out\[6\] + NET scan_out\[6\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42 36057 ) N ;
    - scan_out\[7\] + NET scan_out\[7\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 35 35681 ) N ;
    - scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42 41161 ) N ;
    - scan_in\[1\] + NET scan_in\[1\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 35 40785 ) N ;
    - scan_in\[2\] + NET scan_in\[2\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42 40432 ) N ;
    - scan_in\[3\] + NET scan_in\[3\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 35 40056 ) N ;
    - scan_in\[4\] + NET scan_in\[4\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42 39703 ) N ;
    - scan_in\[5\] + NET scan_in\[5\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 35 39327 ) N ;
    - scan_in\[6\] + NET scan_in\[6\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42 38973 ) N ;
    - scan_in\[7\] + NET scan_in\[7\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 35 38597 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 35 41514 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42 41890 ) N ;
    - hresetn + NET hresetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 35 42243 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42 42619 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 35 42972 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42 43348 ) N ;
    - s_axis_tdata\[0\] + NET s_axis_tdata\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42 45159 ) N ;
    - s_axis_tdata\[1\] + NET s_axis_tdata\[1\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 35 44806 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42 56472 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42 57930 ) N ;
    - hwrite + NET hwrite + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42 63763 ) N ;
    - hready + NET hready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42 76887 ) N ;
    - hresp + NET hresp + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42 89282 ) N ;
    - m_axis_tdata\[0\] + NET m_axis_tdata\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 161958 44806 ) N ;
    - m_axis_tdata\[1\] + NET m_axis_tdata\[1\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 161965 45159 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 161958 56472 ) N ;
    - obs_in_data\[0\] + NET obs_in_data\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 66684 101208 ) N ;
    - obs_in_data\[1\] + NET obs_in_data\[1\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 66800 101215 ) N ;
    - obs_in_valid + NET obs_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 95340 101208 ) N ;
    - obs_out_data\[0\] + NET obs_out_data\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 66684 42 ) N ;
    - obs_out_data\[1\] + NET obs_out_data\[1\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 66800 35 ) N ;
    - obs_out_valid + NET obs_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 95340 42 ) N ;
END PINS
NETS 17 ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( u_ahb_regs.thresh1_q\[0\] SI ) ;
    - scan_out\[0\] ( PIN scan_out[0] ) ( u_ahb_regs.thresh1_q\[0\] QN ) ;
    - scan_in\[1\] ( PIN scan_in[1] ) ( u_iter1.u_clipper.s01_x_q\[0\] SI ) ;
    - scan_out\[1\] ( PIN scan_out[1] ) ( u_iter1.u_clipper.s01_x_q\[0\] QN ) ;
    - scan_in\[2\] ( PIN scan_in[2] ) ( u_iter1.u_tap_line.t00_q\[0\] SI ) ;
    - scan_out\[2\] ( PIN scan_out[2] ) ( u_iter1.u_tap_line.t00_q\[0\] QN ) ;
    - scan_in\[3\] ( PIN scan_in[3] ) ( u_iter1.u_bank0.acc_q_q\[0\]\[0\] SI ) ;
    - scan_out\[3\] ( PIN scan_out[3] ) ( u_iter1.u_bank0.acc_q_q\[0\]\[0\] QN ) ;
    - scan_in\[4\] ( PIN scan_in[4] ) ( u_iter2.u_clipper.s01_x_q\[0\] SI ) ;
    - scan_out\[4\] ( PIN scan_out[4] ) ( u_iter2.u_clipper.s01_x_q\[0\] QN ) ;
    - scan_in\[5\] ( PIN scan_in[5] ) ( u_iter2.u_tap_line.t00_q\[0\] SI ) ;
    - scan_out\[5\] ( PIN scan_out[5] ) ( u_iter2.u_tap_line.t00_q\[0\] QN ) ;
    - scan_in\[6\] ( PIN scan_in[6] ) ( u_iter2.u_subtract.sub1_data_q\[0\] SI ) ;
    - scan_out\[6\] ( PIN scan_out[6] ) ( u_iter2.u_subtract.sub1_data_q\[0\] QN ) ;
    - scan_in\[7\] ( PIN scan_in[7] ) ( u_obs_pipe.obs_in_data_q\[0\] SI ) ;
    - scan_out\[7\] ( PIN scan_out[7] ) ( u_obs_pipe.obs_in_data_q\[0\] QN ) ;
    - scan_en ( PIN scan_en ) ( u_ahb_regs.thresh1_q\[0\] SE ) ( u_iter1.u_clipper.s01_x_q\[0\] SE ) ( u_iter1.u_tap_line.t00_q\[0\] SE ) ( u_iter1.u_bank0.acc_q_q\[0\]\[0\] SE ) ( u_iter2.u_clipper.s01_x_q\[0\] SE ) ( u_iter2.u_tap_line.t00_q\[0\] SE ) ( u_iter2.u_subtract.sub1_data_q\[0\] SE ) ( u_obs_pipe.obs_in_data_q\[0\] SE ) ;
END NETS
END DESIGN
