VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN guanabana_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - u_filter.delay\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1188 1080 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2538 1080 ) FS ;
    - _101_ INVx1_ASAP7_75t_SL + PLACED ( 2808 1080 ) FS ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + PLACED ( 2970 1080 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - u_filter.delay\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1188 1350 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 2538 1350 ) N ;
    - _102_ INVx1_ASAP7_75t_SL + PLACED ( 2808 1350 ) N ;
    - _103_ INVx1_ASAP7_75t_SL + PLACED ( 2970 1350 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1620 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 1188 1620 ) FS ;
    - _104_ INVx1_ASAP7_75t_SL + PLACED ( 1458 1620 ) FS ;
    - _105_ INVx1_ASAP7_75t_SL + PLACED ( 1620 1620 ) FS ;
    - _106_ INVx1_ASAP7_75t_SL + PLACED ( 1782 1620 ) FS ;
    - _107_ NAND2xp5_ASAP7_75t_SL + PLACED ( 1944 1620 ) FS ;
    - _108_ NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 1620 ) FS ;
    - DECAP_2_0 DECAPx1_ASAP7_75t_L + PLACED ( 2376 1620 ) FS ;
    - TAP_3 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1890 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 1188 1890 ) N ;
    - _109_ NAND2xp5_ASAP7_75t_SL + PLACED ( 1458 1890 ) N ;
    - _110_ NAND2xp5_ASAP7_75t_SL + PLACED ( 1674 1890 ) N ;
    - _111_ AND2x2_ASAP7_75t_L + PLACED ( 1890 1890 ) N ;
    - _112_ AND2x2_ASAP7_75t_L + PLACED ( 2214 1890 ) N ;
END COMPONENTS
END DESIGN
