# SLVT share check, bad case: 12 of 16 cells are SLVT at 52% utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 60 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - reg_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
    - buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 270 270 ) FS ;
    - buf_2 BUFx2_ASAP7_75t_SL + PLACED ( 540 270 ) FS ;
    - buf_3 BUFx2_ASAP7_75t_SL + PLACED ( 810 270 ) FS ;
    - buf_4 BUFx2_ASAP7_75t_SL + PLACED ( 0 540 ) N ;
    - buf_5 BUFx2_ASAP7_75t_SL + PLACED ( 270 540 ) N ;
    - buf_6 BUFx2_ASAP7_75t_SL + PLACED ( 540 540 ) N ;
    - buf_7 BUFx2_ASAP7_75t_SL + PLACED ( 810 540 ) N ;
    - buf_8 BUFx2_ASAP7_75t_SL + PLACED ( 0 810 ) FS ;
    - buf_9 BUFx2_ASAP7_75t_SL + PLACED ( 270 810 ) FS ;
    - buf_10 BUFx2_ASAP7_75t_SL + PLACED ( 540 810 ) FS ;
    - buf_11 BUFx2_ASAP7_75t_SL + PLACED ( 810 810 ) FS ;
    - buf_12 BUFx2_ASAP7_75t_R + PLACED ( 1350 810 ) FS ;
END COMPONENTS
END DESIGN
