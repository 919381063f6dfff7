VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sova_chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400 800 ) ;

ROW ROW_0 asap7sc7p5t 108 270 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 108 540 FS DO 40 BY 1 STEP 54 0 ;

TRACKS X 16 DO 37 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 12 STEP 64 LAYER M7 ;
TRACKS X 60 DO 49 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 8 STEP 96 LAYER M6 ;
TRACKS X 12 DO 50 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 16 STEP 48 LAYER M5 ;

COMPONENTS 1 ;
    - xing0 fakeregfile_128x64 + FIXED ( 1080 1104 ) FN ;
END COMPONENTS

BLOCKAGES 5 ;
    - LAYER M6 RECT ( 0 192 ) ( 2400 224 ) ;
    - LAYER M6 RECT ( 0 384 ) ( 2400 416 ) ;
    - LAYER M6 RECT ( 0 576 ) ( 2400 608 ) ;
    - LAYER M5 + SPACING 48 RECT ( 0 0 ) ( 240 800 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 600 270 )
      ( 1200 540 ) ;
END BLOCKAGES

END DESIGN
