# Every cell of the synthesized netlist and of each repair step, and one cell, late_fix1, whose name no step gives, written by hand
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
ROW ROW_0 asap7sc7p5t 0 270 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 810 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 540 ) N ;
    - _04_ TIELOx1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - _05_ NAND2x1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - _06_ INVx1_ASAP7_75t_L + PLACED ( 1620 270 ) FS ;
    - u_core.state$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - rebuffer1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 540 540 ) N ;
    - rebuffer2 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 540 ) N ;
    - load_slew3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1620 540 ) N ;
    - hold4 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2160 540 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 540 810 ) FS ;
    - output2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 810 ) FS ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1620 810 ) FS ;
    - late_fix1 INVx1_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
    - FILLER_0_10 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3780 270 ) FS ;
    - FILLER_1_10 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3780 540 ) N ;
END COMPONENTS
END DESIGN
