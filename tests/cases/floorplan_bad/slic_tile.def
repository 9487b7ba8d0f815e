VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slic_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 100 BY 1 STEP 54 0 ;
TRACKS X 116 DO 107 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 53 STEP 80 LAYER Pad ;
TRACKS X 116 DO 107 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 53 STEP 80 LAYER M9 ;
TRACKS X 116 DO 107 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 53 STEP 80 LAYER M8 ;
TRACKS X 16 DO 135 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 68 STEP 64 LAYER M7 ;
TRACKS X 60 DO 179 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 68 STEP 64 LAYER M6 ;
TRACKS X 12 DO 180 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 90 STEP 48 LAYER M5 ;
TRACKS X 45 DO 239 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 90 STEP 48 LAYER M4 ;
TRACKS X 9 DO 240 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 120 STEP 36 LAYER M3 ;
TRACKS X 9 DO 240 STEP 36 LAYER M2 ;
TRACKS X 9 DO 240 STEP 36 LAYER M2 ;
TRACKS X 9 DO 240 STEP 36 LAYER M2 ;
TRACKS X 9 DO 240 STEP 36 LAYER M2 ;
TRACKS X 9 DO 240 STEP 36 LAYER M2 ;
TRACKS X 9 DO 240 STEP 36 LAYER M2 ;
TRACKS X 9 DO 240 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 16 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 15 STEP 270 LAYER M2 ;
TRACKS X 9 DO 240 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 120 STEP 36 LAYER M1 ;
COMPONENTS 24 ;
    - r0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - r10 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - r11 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
    - r12 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1620 ) N ;
    - r13 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1620 ) N ;
    - r14 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1620 ) N ;
    - r15 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1890 ) N ;
    - r16 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1890 ) N ;
    - r17 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1890 ) N ;
    - r18 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1890 ) N ;
    - r19 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1890 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - r20 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - r21 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - r22 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - r23 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - r3 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - r4 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - r5 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - r6 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1350 ) N ;
    - r7 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1350 ) N ;
    - r8 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1350 ) N ;
    - r9 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1350 ) N ;
END COMPONENTS
PINS 12 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -2700 -144 ) ( 2700 144 )
        + FIXED ( 3780 1744 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -2700 -144 ) ( 2700 144 )
        + FIXED ( 3780 2844 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 3612 96 ) N ;
    - ctl_tile + NET ctl_tile + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 588 96 ) N ;
    - ctr_req_valid + NET chain[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 4524 96 ) N ;
    - flush_valid + NET flush_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 5292 96 ) N ;
    - pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 1500 96 ) N ;
    - res_valid + NET chain[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 6012 96 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 3900 96 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 6492 4224 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 6780 4224 ) N ;
    - scan_out + NET chain[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 7116 4224 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 31 ;
    - chain[10] ( r9 QN ) ( r10 D ) + USE SIGNAL ;
    - chain[11] ( r11 D ) ( r10 QN ) + USE SIGNAL ;
    - chain[12] ( PIN ctr_req_valid ) ( r12 D ) ( r11 QN ) + USE SIGNAL ;
    - chain[13] ( r13 D ) ( r12 QN ) + USE SIGNAL ;
    - chain[14] ( r14 D ) ( r13 QN ) + USE SIGNAL ;
    - chain[15] ( r15 D ) ( r14 QN ) + USE SIGNAL ;
    - chain[16] ( r16 D ) ( r15 QN ) + USE SIGNAL ;
    - chain[17] ( r17 D ) ( r16 QN ) + USE SIGNAL ;
    - chain[18] ( r18 D ) ( r17 QN ) + USE SIGNAL ;
    - chain[19] ( r19 D ) ( r18 QN ) + USE SIGNAL ;
    - chain[1] ( r1 D ) ( r0 QN ) + USE SIGNAL ;
    - chain[20] ( r20 D ) ( r19 QN ) + USE SIGNAL ;
    - chain[21] ( r21 D ) ( r20 QN ) + USE SIGNAL ;
    - chain[22] ( r22 D ) ( r21 QN ) + USE SIGNAL ;
    - chain[23] ( r23 D ) ( r22 QN ) + USE SIGNAL ;
    - chain[24] ( PIN scan_out ) ( r23 QN ) + USE SIGNAL ;
    - chain[2] ( r2 D ) ( r1 QN ) + USE SIGNAL ;
    - chain[3] ( r3 D ) ( r2 QN ) + USE SIGNAL ;
    - chain[4] ( r4 D ) ( r3 QN ) + USE SIGNAL ;
    - chain[5] ( r5 D ) ( r4 QN ) + USE SIGNAL ;
    - chain[6] ( PIN res_valid ) ( r6 D ) ( r5 QN ) + USE SIGNAL ;
    - chain[7] ( r7 D ) ( r6 QN ) + USE SIGNAL ;
    - chain[8] ( r8 D ) ( r7 QN ) + USE SIGNAL ;
    - chain[9] ( r9 D ) ( r8 QN ) + USE SIGNAL ;
    - clk ( PIN clk ) ( r9 CLK ) ( r8 CLK ) ( r7 CLK ) ( r6 CLK ) ( r5 CLK ) ( r4 CLK )
      ( r3 CLK ) ( r23 CLK ) ( r22 CLK ) ( r21 CLK ) ( r20 CLK ) ( r2 CLK ) ( r19 CLK ) ( r18 CLK )
      ( r17 CLK ) ( r16 CLK ) ( r15 CLK ) ( r14 CLK ) ( r13 CLK ) ( r12 CLK ) ( r11 CLK ) ( r10 CLK )
      ( r1 CLK ) ( r0 CLK ) + USE SIGNAL ;
    - ctl_tile ( PIN ctl_tile ) + USE SIGNAL ;
    - flush_valid ( PIN flush_valid ) + USE SIGNAL ;
    - pix_valid ( PIN pix_valid ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( r0 D ) + USE SIGNAL ;
END NETS
END DESIGN
