VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sova_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 2000 ) ;

TRACKS X 60 DO 249 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 31 STEP 64 LAYER M6 ;

COMPONENTS 7 ;
    - u_chan0 sova_chan + FIXED ( 400 640 ) N ;
    - u_chan1 sova_chan + FIXED ( 3200 640 ) N ;
    - u_chan2 sova_chan + FIXED ( 6000 640 ) N ;
    - u_chan3 sova_chan + FIXED ( 8800 640 N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3000 270 ) FS ;
    - u_pcd/tap0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 108 270 )
      FS ;
    - spare0 BUFx2_ASAP7_75t_R + UNPLACED ;
END COMPONENTS

END DESIGN
