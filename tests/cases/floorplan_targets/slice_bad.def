# Slice with floorplan and scan faults
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nat64_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 119460 N DO 2222 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_src0.u_macro fakeram_256x128 + FIXED ( 2000 21600 ) FN ;
    - u_src1.u_macro fakeram_256x128 + FIXED ( 28720 21600 ) FN ;
    - u_oth01.u_macro fakeram_256x128 + FIXED ( 45440 21600 ) FN ;
    - u_oth23.u_macro fakeram_256x128 + FIXED ( 72160 21600 ) N ;
    - u_src2.u_macro fakeram_256x128 + FIXED ( 88880 21600 ) FN ;
    - u_src3.u_macro fakeram_256x128 + FIXED ( 103000 21600 ) N ;
    - u_age.u_macro fakeregfile_128x64 + FIXED ( 50000 270 ) N ;
    - chain_first SDFHx1_ASAP7_75t_R + PLACED ( 1000 540 ) N ;
    - chain_second SDFHx1_ASAP7_75t_R + PLACED ( 3000 540 ) N ;
    - u_sync.first_stage SDFHx1_ASAP7_75t_R + PLACED ( 5000 540 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 7000 810 ) FS ;
    - near_macro BUFx2_ASAP7_75t_R + PLACED ( 28000 21060 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 9000 810 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
END COMPONENTS
PINS 12 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 119958 60000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 11020 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 12028 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 13036 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 14044 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 15052 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 16060 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 17068 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 18076 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M1 ( -9 -9 ) ( 9 9 )
        + FIXED ( 9 279 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M1 ( -9 -9 ) ( 9 9 )
        + FIXED ( 9 549 ) N ;
END PINS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( clock_buffer A ) ;
    - clock_leaf ( clock_buffer Y ) ( chain_first CLK ) ( chain_second CLK ) ( u_sync.first_stage CLK ) ( plain_flop CLK ) ;
    - scan_en ( PIN scan_en ) ( chain_first SE ) ( chain_second SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) ;
    - link_first ( chain_first QN ) ( chain_second SI ) ;
    - link_second ( chain_second QN ) ( u_sync.first_stage SI ) ;
    - scan_out[0] ( u_sync.first_stage QN ) ( PIN scan_out[0] ) ;
    - stray ( near_macro Y ) ( u_sync.first_stage SE ) ;
END NETS
END DESIGN
