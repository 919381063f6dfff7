VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sova_chan
  FOREIGN sova_chan 0 0 ;
  CLASS BLOCK ;
  SIZE 4 BY 3.84 ;
  PIN p0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 0.32 0.1 0.352 ;
    END
  END p0
  OBS
    LAYER M1 ;
     RECT  0 0 4 3.84 ;
    LAYER M2 ;
     RECT  0 0 4 3.84 ;
    LAYER M3 ;
     RECT  0 0 4 3.84 ;
    LAYER M4 ;
     RECT  0 0 4 3.84 ;
    LAYER M5 ;
     RECT  0 0 4 3.84 ;
    LAYER M6 ;
     RECT  0 0.064 4 0.096 ;
     RECT  0 0.192 4 0.224 ;
     RECT  0 0.32 4 0.352 ;
     RECT  0 0.448 4 0.48 ;
     RECT  0 0.576 4 0.608 ;
     RECT  0 0.704 4 0.736 ;
     RECT  0 0.832 4 0.864 ;
     RECT  0 0.96 4 0.992 ;
     RECT  0 1.088 4 1.12 ;
     RECT  0 1.216 4 1.248 ;
     RECT  0 1.344 4 1.376 ;
     RECT  0 1.472 4 1.504 ;
     RECT  0 1.6 4 1.696 ;
     RECT  0 1.792 4 2.272 ;
     RECT  0 2.368 4 2.4 ;
     RECT  0 2.496 4 2.528 ;
     RECT  0 2.624 4 2.656 ;
     RECT  0 2.752 4 2.784 ;
     RECT  0 2.88 4 2.912 ;
     RECT  0 3.008 4 3.84 ;
  END
END sova_chan

END LIBRARY
