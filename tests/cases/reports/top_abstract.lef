VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sova_top
  FOREIGN sova_top 0 0 ;
  CLASS BLOCK ;
  SIZE 650.43 BY 260 ;
  OBS
    LAYER M1 ;
     RECT  0 0 650.43 260 ;
    LAYER M2 ;
     RECT  0 0 650.43 260 ;
    LAYER M3 ;
     RECT  0 0 650.43 260 ;
    LAYER M4 ;
     RECT  0 0 650.43 260 ;
    LAYER M5 ;
     RECT  0 0 650.43 260 ;
    LAYER M6 ;
     RECT  0 0 650.43 260 ;
    LAYER M7 ;
     RECT  0 0 650.43 260 ;
  END
END sova_top

END LIBRARY
