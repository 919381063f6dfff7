VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sova_chan
  FOREIGN sova_chan 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 152.064 BY 146.34 ;
  SYMMETRY X Y ;
  OBS
    LAYER M1 ;
      RECT 0 0 152.064 146.34 ;
    LAYER M2 ;
      RECT 0 0 152.064 146.34 ;
    LAYER M3 ;
      RECT 0 0 152.064 146.34 ;
    LAYER M4 ;
      RECT 0 0 152.064 146.34 ;
    LAYER M5 ;
      RECT 0 0 152.064 146.34 ;
    LAYER M6 ;
      RECT 0 60 152.064 146.34 ;
  END
END sova_chan

END LIBRARY
