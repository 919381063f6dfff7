VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sova_chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 3840 ) ;

TRACKS Y 16 DO 60 STEP 64 LAYER M6 ;

PINS 1 ;
    - p0 + NET p0 + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -50 -16 ) ( 50 16 ) + FIXED ( 50 336 ) N ;
END PINS

BLOCKAGES 21 ;
    - LAYER M6 RECT ( 0 0 ) ( 4000 32 ) ;
    - LAYER M6 RECT ( 0 128 ) ( 4000 160 ) ;
    - LAYER M6 RECT ( 0 256 ) ( 4000 288 ) ;
    - LAYER M6 RECT ( 0 384 ) ( 4000 416 ) ;
    - LAYER M6 RECT ( 0 512 ) ( 4000 544 ) ;
    - LAYER M6 RECT ( 0 640 ) ( 4000 672 ) ;
    - LAYER M6 RECT ( 0 768 ) ( 4000 800 ) ;
    - LAYER M6 RECT ( 0 896 ) ( 4000 928 ) ;
    - LAYER M6 RECT ( 0 1024 ) ( 4000 1056 ) ;
    - LAYER M6 RECT ( 0 1152 ) ( 4000 1184 ) ;
    - LAYER M6 RECT ( 0 1280 ) ( 4000 1312 ) ;
    - LAYER M6 RECT ( 0 1408 ) ( 4000 1440 ) ;
    - LAYER M6 RECT ( 0 1536 ) ( 4000 1568 ) ;
    - LAYER M6 RECT ( 0 1728 ) ( 4000 1760 ) ;
    - LAYER M6 RECT ( 0 2304 ) ( 4000 2336 ) ;
    - LAYER M6 RECT ( 0 2432 ) ( 4000 2464 ) ;
    - LAYER M6 RECT ( 0 2560 ) ( 4000 2592 ) ;
    - LAYER M6 RECT ( 0 2688 ) ( 4000 2720 ) ;
    - LAYER M6 RECT ( 0 2816 ) ( 4000 2848 ) ;
    - LAYER M6 RECT ( 0 2944 ) ( 4000 2976 ) ;
    - LAYER M6 RECT ( 1000 3048 ) ( 3000 3248 ) ;
END BLOCKAGES

SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 1976 ) ( 4000 1976 ) ;
END SPECIALNETS

NETS 2 ;
    - p0 ( PIN p0 ) ;
    - n1 + ROUTED M6 ( 500 80 ) ( 3500 * ) ;
END NETS

FILLS 1 ;
    - LAYER M6 RECT ( 0 448 ) ( 4000 480 ) ;
END FILLS

END DESIGN
