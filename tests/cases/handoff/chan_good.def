VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sova_chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 152064 146340 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2776 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 144990 FS DO 2776 BY 1 STEP 54 0 ;

COMPONENTS 10 ;
    - smu0 fakeregfile_128x64 + FIXED ( 1080 1104 ) FN ;
    - sou0 fakeregfile_64x64 + FIXED ( 23536 1104 ) N ;
    - smu1 fakeregfile_128x64 + FIXED ( 31896 1104 ) FN ;
    - sou1 fakeregfile_64x64 + FIXED ( 54352 1104 ) N ;
    - sou2 fakeregfile_64x64 + FIXED ( 89352 1104 ) FN ;
    - smu2 fakeregfile_128x64 + FIXED ( 111808 1104 ) N ;
    - sou3 fakeregfile_64x64 + FIXED ( 120168 1104 ) FN ;
    - smu3 fakeregfile_128x64 + FIXED ( 142624 1104 ) N ;
    - xing0 fakeregfile_128x64 + FIXED ( 60552 111648 ) FN ;
    - xing1 fakeregfile_128x64 + FIXED ( 83008 111648 ) N ;
END COMPONENTS

PINS 4 ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 -18 ) ( 9 18 ) + PLACED ( 73269 146322 ) N ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 -18 ) ( 9 18 ) + PLACED ( 75573 146322 ) N ;
    - det_valid + NET det_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 -18 ) ( 9 18 ) + PLACED ( 69741 18 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 75420 42 ) N ;
END PINS

NETS 4 ;
    - core_clk ( PIN core_clk ) ( smu0 wclk ) ( smu0 rclk ) ( smu1 wclk ) ( smu1 rclk ) ( smu2 wclk ) ( smu2 rclk ) ( smu3 wclk ) ( smu3 rclk ) ( sou0 wclk ) ( sou0 rclk ) ( sou1 wclk ) ( sou1 rclk ) ( sou2 wclk ) ( sou2 rclk ) ( sou3 wclk ) ( sou3 rclk ) ( xing0 rclk ) ( xing1 rclk ) ;
    - rx_clk ( PIN rx_clk ) ( xing0 wclk ) ( xing1 wclk ) ;
    - smp_valid ( PIN smp_valid ) ;
    - det_valid ( PIN det_valid ) ;
END NETS

END DESIGN
