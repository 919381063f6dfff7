VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sova_chan
  FOREIGN sova_chan 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 152.064 BY 146.34 ;
  SYMMETRY X Y ;
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 73.26 146.303 73.278 146.34 ;
    END
  END smp_valid
  PIN rx_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 75.564 146.303 75.582 146.34 ;
    END
  END rx_clk
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 75.408 0 75.432 0.084 ;
    END
  END core_clk
END sova_chan

END LIBRARY
