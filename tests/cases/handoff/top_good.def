VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sova_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 650430 260000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 12005 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 258650 FS DO 12005 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
    - u_chan0 sova_chan + FIXED ( 6080 107660 ) N ;
    - u_chan1 sova_chan + FIXED ( 168144 107660 ) N ;
    - u_chan2 sova_chan + FIXED ( 330208 107660 ) N ;
    - u_chan3 sova_chan + FIXED ( 492272 107660 ) N ;
END COMPONENTS

PINS 6 ;
    - smp0_valid + NET smp0_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 -18 ) ( 9 18 ) + PLACED ( 79349 259982 ) N ;
    - rx_clk1 + NET rx_clk1 + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 -18 ) ( 9 18 ) + PLACED ( 243717 259982 ) N ;
    - bm_valid + NET bm_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 320000 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 325200 42 ) N ;
    - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 60000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 650388 60000 ) N ;
END PINS

NETS 6 ;
    - smp0_valid ( PIN smp0_valid ) ;
    - rx_clk1 ( PIN rx_clk1 ) ;
    - bm_valid ( PIN bm_valid ) ;
    - core_clk ( PIN core_clk ) ;
    - cfg_req ( PIN cfg_req ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
END NETS

END DESIGN
