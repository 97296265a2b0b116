# The ECO moves the spare alone, one cell of forty (2.5%), and adds none
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
ROW ROW_0 asap7sc7p5t 0 270 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 810 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 1080 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1350 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1620 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1890 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 2160 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2430 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2700 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2970 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 3240 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3510 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3780 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 4050 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4320 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4590 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4860 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 5130 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5400 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5670 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5940 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 6210 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6480 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6750 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 7020 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7290 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7560 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7830 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 8100 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8370 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8640 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8910 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 9180 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9450 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9720 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9990 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 10260 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10530 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10800 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 11070 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11340 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11610 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11880 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 12150 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12420 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12690 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12960 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 13230 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13500 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13770 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 14040 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14310 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14580 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14850 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 15120 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15390 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15660 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15930 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 16200 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16470 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16740 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 17010 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17280 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17550 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17820 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 18090 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18360 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18630 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18900 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 19170 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19440 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19710 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19980 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 20250 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20520 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20790 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 21060 N DO 400 BY 1 STEP 54 0 ;
COMPONENTS 40 ;
    - cell0 INVx1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - cell1 INVx1_ASAP7_75t_R + PLACED ( 864 270 ) FS ;
    - cell2 INVx1_ASAP7_75t_R + PLACED ( 1188 270 ) FS ;
    - cell3 INVx1_ASAP7_75t_R + PLACED ( 1512 270 ) FS ;
    - cell4 INVx1_ASAP7_75t_R + PLACED ( 1836 270 ) FS ;
    - cell5 INVx1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - cell6 INVx1_ASAP7_75t_R + PLACED ( 2484 270 ) FS ;
    - cell7 INVx1_ASAP7_75t_R + PLACED ( 2808 270 ) FS ;
    - cell8 INVx1_ASAP7_75t_R + PLACED ( 3132 270 ) FS ;
    - cell9 INVx1_ASAP7_75t_R + PLACED ( 3456 270 ) FS ;
    - cell10 INVx1_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - cell11 INVx1_ASAP7_75t_R + PLACED ( 864 810 ) FS ;
    - cell12 INVx1_ASAP7_75t_R + PLACED ( 1188 810 ) FS ;
    - cell13 INVx1_ASAP7_75t_R + PLACED ( 1512 810 ) FS ;
    - cell14 INVx1_ASAP7_75t_R + PLACED ( 1836 810 ) FS ;
    - cell15 INVx1_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
    - cell16 INVx1_ASAP7_75t_R + PLACED ( 2484 810 ) FS ;
    - cell17 INVx1_ASAP7_75t_R + PLACED ( 2808 810 ) FS ;
    - cell18 INVx1_ASAP7_75t_R + PLACED ( 3132 810 ) FS ;
    - cell19 INVx1_ASAP7_75t_R + PLACED ( 3456 810 ) FS ;
    - cell20 INVx1_ASAP7_75t_R + PLACED ( 540 1350 ) FS ;
    - cell21 INVx1_ASAP7_75t_R + PLACED ( 864 1350 ) FS ;
    - cell22 INVx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - cell23 INVx1_ASAP7_75t_R + PLACED ( 1512 1350 ) FS ;
    - cell24 INVx1_ASAP7_75t_R + PLACED ( 1836 1350 ) FS ;
    - cell25 INVx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - cell26 INVx1_ASAP7_75t_R + PLACED ( 2484 1350 ) FS ;
    - cell27 INVx1_ASAP7_75t_R + PLACED ( 2808 1350 ) FS ;
    - cell28 INVx1_ASAP7_75t_R + PLACED ( 3132 1350 ) FS ;
    - cell29 INVx1_ASAP7_75t_R + PLACED ( 3456 1350 ) FS ;
    - cell30 INVx1_ASAP7_75t_R + PLACED ( 540 1890 ) FS ;
    - cell31 INVx1_ASAP7_75t_R + PLACED ( 864 1890 ) FS ;
    - cell32 INVx1_ASAP7_75t_R + PLACED ( 1188 1890 ) FS ;
    - cell33 INVx1_ASAP7_75t_R + PLACED ( 1512 1890 ) FS ;
    - cell34 INVx1_ASAP7_75t_R + PLACED ( 1836 1890 ) FS ;
    - cell35 INVx1_ASAP7_75t_R + PLACED ( 2160 1890 ) FS ;
    - cell36 INVx1_ASAP7_75t_R + PLACED ( 2484 1890 ) FS ;
    - cell37 INVx1_ASAP7_75t_R + PLACED ( 2808 1890 ) FS ;
    - cell38 INVx1_ASAP7_75t_R + PLACED ( 3132 1890 ) FS ;
    - spare_g0000_inv INVx6_ASAP7_75t_L + FIRM ( 3672 1890 ) FS ;
END COMPONENTS
END DESIGN
