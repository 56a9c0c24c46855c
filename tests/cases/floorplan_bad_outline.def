VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN guanabana_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 216000 136620 ) ;
ROW ROW_0 asap7sc7p5t 1080 61080 N DO 3980 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 61350 FS DO 3980 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 61620 N DO 3980 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 61890 FS DO 3980 BY 1 STEP 54 0 ;
ROW ROW_LAST asap7sc7p5t 1080 133650 N DO 3980 BY 1 STEP 54 0 ;
ROW ROW_FIRST asap7sc7p5t 1080 1080 N DO 3980 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
- u_capture.u_record_lo_0_0.u_macro fakeram7_256x32 + FIXED ( 2000 1080 ) FN + HALO 1000 1000 1000 1000 ;
- u_capture.u_record_lo_0_1.u_macro fakeram7_256x32 + FIXED ( 16360 1080 ) N + HALO 1000 1000 1000 1000 ;
- u_capture.u_record_lo_1_0.u_macro fakeram7_256x32 + FIXED ( 27720 1080 ) FN + HALO 1000 1000 1000 1000 ;
- u_capture.u_record_lo_1_1.u_macro fakeram7_256x32 + FIXED ( 42080 1080 ) N + HALO 1000 1000 1000 1000 ;
- u_capture.u_record_hi_0_0.u_macro fakeram7_256x32 + FIXED ( 53440 1080 ) FN + HALO 1000 1000 1000 1000 ;
- u_capture.u_record_hi_0_1.u_macro fakeram7_256x32 + FIXED ( 67800 1080 ) E + HALO 1000 1000 1000 1000 ;
- u_capture.u_record_hi_1_0.u_macro fakeram7_256x32 + FIXED ( 79160 1080 ) FN + HALO 1000 1000 1000 1000 ;
- u_capture.u_record_hi_1_1.u_macro fakeram7_256x32 + FIXED ( 93520 1080 ) N + HALO 1000 1000 1000 1000 ;
- u_fifo.u_storage.u_macro fakeregfile_32x46 + FIXED ( 104880 1080 ) FN + HALO 1000 1000 1000 1000 ;
- u_capture.u_record_adc_0_0.u_macro fakeram7_256x32 + FIXED ( 116960 1080 ) N + HALO 1000 1000 1000 1000 ;
- u_capture.u_record_adc_0_1.u_macro fakeram7_256x32 + FIXED ( 128320 1080 ) FN + HALO 1000 1000 1000 1000 ;
- u_capture.u_record_adc_1_0.u_macro fakeram7_256x32 + FIXED ( 142680 1080 ) N + HALO 1000 1000 1000 1000 ;
- u_capture.u_record_adc_1_1.u_macro fakeram7_256x32 + FIXED ( 154040 1080 ) FN + HALO 1000 1000 1000 1000 ;
- u_correlator.u_reference.u_macro fakeregfile_64x64 + FIXED ( 168400 1080 ) N + HALO 1000 1000 1000 1000 ;
- u_correlator.u_accumulator_lo.u_macro fakeregfile_64x64 + FIXED ( 179760 1080 ) FN + HALO 1000 1000 1000 1000 ;
- u_correlator.u_accumulator_hi.u_macro fakeregfile_64x64 + FIXED ( 194120 1080 ) N + HALO 1000 1000 1000 1000 ;
- u_filter.west_lo_valid$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 60000 ) N ;
- u_filter.east_lo_valid$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 200000 60000 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 60000 ) N ;
END COMPONENTS
PINS 7 ;
- play_in_lo_valid + NET play_in_lo_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -24 0 ) ( 24 100 )
    + PLACED ( 0 70000 ) N ;
- play_out_lo_valid + NET play_out_lo_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -24 0 ) ( 24 100 )
    + PLACED ( 216000 70000 ) N ;
- play_in_hi_valid + NET play_in_hi_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -24 0 ) ( 24 100 )
    + PLACED ( 30000 135000 ) N ;
- cap_clk + NET cap_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -24 0 ) ( 24 100 )
    + PLACED ( 95000 0 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -24 0 ) ( 24 100 )
    + PLACED ( 108000 135000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -24 0 ) ( 24 100 )
    + PLACED ( 120000 135000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -24 0 ) ( 24 100 )
    + PLACED ( 121000 135000 ) N ;
END PINS
NETS 2 ;
- play_in_lo_valid ( PIN play_in_lo_valid ) ( u_filter.west_lo_valid$_DFF_P_ D ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
