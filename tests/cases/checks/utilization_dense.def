# Utilization check, bad case: 75% of the core is used, all RVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_dense ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 60 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - reg_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - reg_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - reg_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - reg_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - reg_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - reg_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - buf_0 BUFx2_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
    - buf_1 BUFx2_ASAP7_75t_R + PLACED ( 270 810 ) FS ;
    - buf_2 BUFx2_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - buf_3 BUFx2_ASAP7_75t_R + PLACED ( 810 810 ) FS ;
END COMPONENTS
END DESIGN
