VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sova_chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 58590 FS DO 1400 BY 1 STEP 54 0 ;

COMPONENTS 8 ;
    - state_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - state_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3080 1080 ) N ;
    - state_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4160 1080 ) N ;
    - state_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 5240 1080 ) N ;
    - drive_0 BUFx2_ASAP7_75t_SL + PLACED ( 6320 1080 ) N ;
    - drive_1 BUFx2_ASAP7_75t_SL + PLACED ( 7400 1080 ) N ;
    - drive_2 BUFx2_ASAP7_75t_SL + PLACED ( 8480 1080 ) N ;
    - drive_3 BUFx2_ASAP7_75t_SL + PLACED ( 9560 1080 ) N ;
END COMPONENTS

END DESIGN
