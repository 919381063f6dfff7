VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sova_chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 58590 FS DO 1400 BY 1 STEP 54 0 ;

COMPONENTS 43 ;
    - ram fakeregfile_64x64 + PLACED ( 40000 10000 ) N ;
    - launch_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
    - sample_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 20000 ) N ;
    - core_delay_0 BUFx2_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - core_delay_1 BUFx2_ASAP7_75t_R + PLACED ( 20540 10000 ) N ;
    - core_delay_2 BUFx2_ASAP7_75t_R + PLACED ( 21080 10000 ) N ;
    - core_delay_3 BUFx2_ASAP7_75t_R + PLACED ( 21620 10000 ) N ;
    - core_delay_4 BUFx2_ASAP7_75t_R + PLACED ( 22160 10000 ) N ;
    - core_delay_5 BUFx2_ASAP7_75t_R + PLACED ( 22700 10000 ) N ;
    - core_delay_6 BUFx2_ASAP7_75t_R + PLACED ( 23240 10000 ) N ;
    - core_delay_7 BUFx2_ASAP7_75t_R + PLACED ( 23780 10000 ) N ;
    - core_delay_8 BUFx2_ASAP7_75t_R + PLACED ( 24320 10000 ) N ;
    - core_delay_9 BUFx2_ASAP7_75t_R + PLACED ( 24860 10000 ) N ;
    - core_delay_10 BUFx2_ASAP7_75t_R + PLACED ( 25400 10000 ) N ;
    - core_delay_11 BUFx2_ASAP7_75t_R + PLACED ( 25940 10000 ) N ;
    - core_delay_12 BUFx2_ASAP7_75t_R + PLACED ( 26480 10000 ) N ;
    - core_delay_13 BUFx2_ASAP7_75t_R + PLACED ( 27020 10000 ) N ;
    - core_delay_14 BUFx2_ASAP7_75t_R + PLACED ( 27560 10000 ) N ;
    - core_delay_15 BUFx2_ASAP7_75t_R + PLACED ( 28100 10000 ) N ;
    - core_delay_16 BUFx2_ASAP7_75t_R + PLACED ( 28640 10000 ) N ;
    - core_delay_17 BUFx2_ASAP7_75t_R + PLACED ( 29180 10000 ) N ;
    - core_delay_18 BUFx2_ASAP7_75t_R + PLACED ( 29720 10000 ) N ;
    - core_delay_19 BUFx2_ASAP7_75t_R + PLACED ( 30260 10000 ) N ;
    - rx_delay_0 BUFx2_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
    - rx_delay_1 BUFx2_ASAP7_75t_R + PLACED ( 20540 20000 ) N ;
    - rx_delay_2 BUFx2_ASAP7_75t_R + PLACED ( 21080 20000 ) N ;
    - rx_delay_3 BUFx2_ASAP7_75t_R + PLACED ( 21620 20000 ) N ;
    - rx_delay_4 BUFx2_ASAP7_75t_R + PLACED ( 22160 20000 ) N ;
    - rx_delay_5 BUFx2_ASAP7_75t_R + PLACED ( 22700 20000 ) N ;
    - rx_delay_6 BUFx2_ASAP7_75t_R + PLACED ( 23240 20000 ) N ;
    - rx_delay_7 BUFx2_ASAP7_75t_R + PLACED ( 23780 20000 ) N ;
    - rx_delay_8 BUFx2_ASAP7_75t_R + PLACED ( 24320 20000 ) N ;
    - rx_delay_9 BUFx2_ASAP7_75t_R + PLACED ( 24860 20000 ) N ;
    - rx_delay_10 BUFx2_ASAP7_75t_R + PLACED ( 25400 20000 ) N ;
    - rx_delay_11 BUFx2_ASAP7_75t_R + PLACED ( 25940 20000 ) N ;
    - rx_delay_12 BUFx2_ASAP7_75t_R + PLACED ( 26480 20000 ) N ;
    - rx_delay_13 BUFx2_ASAP7_75t_R + PLACED ( 27020 20000 ) N ;
    - rx_delay_14 BUFx2_ASAP7_75t_R + PLACED ( 27560 20000 ) N ;
    - rx_delay_15 BUFx2_ASAP7_75t_R + PLACED ( 28100 20000 ) N ;
    - rx_delay_16 BUFx2_ASAP7_75t_R + PLACED ( 28640 20000 ) N ;
    - rx_delay_17 BUFx2_ASAP7_75t_R + PLACED ( 29180 20000 ) N ;
    - rx_delay_18 BUFx2_ASAP7_75t_R + PLACED ( 29720 20000 ) N ;
    - rx_delay_19 BUFx2_ASAP7_75t_R + PLACED ( 30260 20000 ) N ;
END COMPONENTS

PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 5000 ) E ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 10000 ) E ;
    - launch_data + NET launch_data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 15000 ) E ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 20000 ) E ;
    - sample + NET sample + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 25000 ) E ;
END PINS

NETS 46 ;
    - core_clk ( PIN core_clk ) ( launch_flop CLK ) ( core_delay_0 A ) + USE CLOCK ;
    - core_clock_1 ( core_delay_0 Y ) ( core_delay_1 A ) + USE CLOCK ;
    - core_clock_2 ( core_delay_1 Y ) ( core_delay_2 A ) + USE CLOCK ;
    - core_clock_3 ( core_delay_2 Y ) ( core_delay_3 A ) + USE CLOCK ;
    - core_clock_4 ( core_delay_3 Y ) ( core_delay_4 A ) + USE CLOCK ;
    - core_clock_5 ( core_delay_4 Y ) ( core_delay_5 A ) + USE CLOCK ;
    - core_clock_6 ( core_delay_5 Y ) ( core_delay_6 A ) + USE CLOCK ;
    - core_clock_7 ( core_delay_6 Y ) ( core_delay_7 A ) + USE CLOCK ;
    - core_clock_8 ( core_delay_7 Y ) ( core_delay_8 A ) + USE CLOCK ;
    - core_clock_9 ( core_delay_8 Y ) ( core_delay_9 A ) + USE CLOCK ;
    - core_clock_10 ( core_delay_9 Y ) ( core_delay_10 A ) + USE CLOCK ;
    - core_clock_11 ( core_delay_10 Y ) ( core_delay_11 A ) + USE CLOCK ;
    - core_clock_12 ( core_delay_11 Y ) ( core_delay_12 A ) + USE CLOCK ;
    - core_clock_13 ( core_delay_12 Y ) ( core_delay_13 A ) + USE CLOCK ;
    - core_clock_14 ( core_delay_13 Y ) ( core_delay_14 A ) + USE CLOCK ;
    - core_clock_15 ( core_delay_14 Y ) ( core_delay_15 A ) + USE CLOCK ;
    - core_clock_16 ( core_delay_15 Y ) ( core_delay_16 A ) + USE CLOCK ;
    - core_clock_17 ( core_delay_16 Y ) ( core_delay_17 A ) + USE CLOCK ;
    - core_clock_18 ( core_delay_17 Y ) ( core_delay_18 A ) + USE CLOCK ;
    - core_clock_19 ( core_delay_18 Y ) ( core_delay_19 A ) + USE CLOCK ;
    - core_clock_20 ( core_delay_19 Y ) ( ram wclk ) ( ram rclk ) + USE CLOCK ;
    - rx_clk ( PIN rx_clk ) ( rx_delay_0 A ) + USE CLOCK ;
    - rx_clock_1 ( rx_delay_0 Y ) ( rx_delay_1 A ) + USE CLOCK ;
    - rx_clock_2 ( rx_delay_1 Y ) ( rx_delay_2 A ) + USE CLOCK ;
    - rx_clock_3 ( rx_delay_2 Y ) ( rx_delay_3 A ) + USE CLOCK ;
    - rx_clock_4 ( rx_delay_3 Y ) ( rx_delay_4 A ) + USE CLOCK ;
    - rx_clock_5 ( rx_delay_4 Y ) ( rx_delay_5 A ) + USE CLOCK ;
    - rx_clock_6 ( rx_delay_5 Y ) ( rx_delay_6 A ) + USE CLOCK ;
    - rx_clock_7 ( rx_delay_6 Y ) ( rx_delay_7 A ) + USE CLOCK ;
    - rx_clock_8 ( rx_delay_7 Y ) ( rx_delay_8 A ) + USE CLOCK ;
    - rx_clock_9 ( rx_delay_8 Y ) ( rx_delay_9 A ) + USE CLOCK ;
    - rx_clock_10 ( rx_delay_9 Y ) ( rx_delay_10 A ) + USE CLOCK ;
    - rx_clock_11 ( rx_delay_10 Y ) ( rx_delay_11 A ) + USE CLOCK ;
    - rx_clock_12 ( rx_delay_11 Y ) ( rx_delay_12 A ) + USE CLOCK ;
    - rx_clock_13 ( rx_delay_12 Y ) ( rx_delay_13 A ) + USE CLOCK ;
    - rx_clock_14 ( rx_delay_13 Y ) ( rx_delay_14 A ) + USE CLOCK ;
    - rx_clock_15 ( rx_delay_14 Y ) ( rx_delay_15 A ) + USE CLOCK ;
    - rx_clock_16 ( rx_delay_15 Y ) ( rx_delay_16 A ) + USE CLOCK ;
    - rx_clock_17 ( rx_delay_16 Y ) ( rx_delay_17 A ) + USE CLOCK ;
    - rx_clock_18 ( rx_delay_17 Y ) ( rx_delay_18 A ) + USE CLOCK ;
    - rx_clock_19 ( rx_delay_18 Y ) ( rx_delay_19 A ) + USE CLOCK ;
    - rx_clock_20 ( rx_delay_19 Y ) ( sample_flop CLK ) + USE CLOCK ;
    - write_enable ( launch_flop QN ) ( ram wen_in ) ;
    - launch_data ( launch_flop D ) ( PIN launch_data ) ;
    - smp_valid ( PIN smp_valid ) ( sample_flop D ) ;
    - sample ( sample_flop QN ) ( PIN sample ) ;
END NETS

END DESIGN
