VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sova_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 650430 260000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 12005 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 258390 FS DO 12005 BY 1 STEP 54 0 ;

TRACKS X 60 DO 13550 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 4063 STEP 64 LAYER M6 ;

COMPONENTS 12 ;
    - u_chan0 sova_chan + FIXED ( 6080 107660 ) N ;
    - u_chan1 sova_chan + FIXED ( 168144 107660 ) N ;
    - u_chan2 sova_chan + FIXED ( 330208 107660 ) N ;
    - u_chan3 sova_chan + FIXED ( 492272 107660 ) N ;
    - ram0 fakeram_256x128 + FIXED ( 58392 11660 ) FN ;
    - ram1 fakeram_256x128 + FIXED ( 89112 11660 ) N ;
    - ram2 fakeram_256x128 + FIXED ( 220456 11660 ) FN ;
    - ram3 fakeram_256x128 + FIXED ( 251176 11660 ) N ;
    - ram4 fakeram_256x128 + FIXED ( 382520 11660 ) FN ;
    - ram5 fakeram_256x128 + FIXED ( 413240 11660 ) N ;
    - ram6 fakeram_256x128 + FIXED ( 544584 11660 ) FN ;
    - ram7 fakeram_256x128 + FIXED ( 575304 11660 ) N ;
END COMPONENTS

SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 160000 140256 ) ( 166000 140256 ) ;
END SPECIALNETS

END DESIGN
