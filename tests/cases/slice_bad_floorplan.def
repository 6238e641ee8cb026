VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 103032 127170 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1868 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1868 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_bank0/u_macro fakeram_256x128 + FIXED ( 1080 41040 ) FN ;
    - u_bank1/u_macro fakeram_256x128 + FIXED ( 29862 41040 ) N ;
    - u_stage0/u_macro fakeregfile_64x64 + FIXED ( 48708 97200 ) FN ;
    - u_stage1/u_macro fakeregfile_64x64 + FIXED ( 48708 66960 ) E ;
    - u_unpack/lane_q_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 80028 60480 ) N ;
    - u_pack/in_q_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 80028 60750 ) FS ;
END COMPONENTS
PINS 4 ;
    - unp_lane_data[0] + NET unp_lane_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + FIXED ( 70000 127122 ) S ;
    - pck_lane_data[0] + NET pck_lane_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + FIXED ( 70400 127122 ) S ;
    - xbar_tx_data[0] + NET xbar_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + FIXED ( 30000 48 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + FIXED ( 56890 48 ) N ;
END PINS
NETS 4 ;
    - unp_lane_data[0] ( PIN unp_lane_data[0] ) ( u_unpack/lane_q_0 QN ) + USE SIGNAL ;
    - pck_lane_data[0] ( PIN pck_lane_data[0] ) ( u_pack/in_q_0 D ) + USE SIGNAL ;
    - xbar_tx_data[0] ( PIN xbar_tx_data[0] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
