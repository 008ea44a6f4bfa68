VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ahe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2900 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2900 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
- flop_early DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
- flop_control DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
- flop_late DFFHQNx1_ASAP7_75t_L + PLACED ( 150120 1350 ) FS ;
- delay_0 HB4xp67_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- delay_1 HB4xp67_ASAP7_75t_L + PLACED ( 14580 1080 ) N ;
- delay_2 HB4xp67_ASAP7_75t_L + PLACED ( 28080 1080 ) N ;
- delay_3 HB4xp67_ASAP7_75t_L + PLACED ( 41580 1080 ) N ;
- delay_4 HB4xp67_ASAP7_75t_L + PLACED ( 55080 1080 ) N ;
- delay_5 HB4xp67_ASAP7_75t_L + PLACED ( 68580 1080 ) N ;
- delay_6 HB4xp67_ASAP7_75t_L + PLACED ( 82080 1080 ) N ;
- delay_7 HB4xp67_ASAP7_75t_L + PLACED ( 95580 1080 ) N ;
- delay_8 HB4xp67_ASAP7_75t_L + PLACED ( 109080 1080 ) N ;
- delay_9 HB4xp67_ASAP7_75t_L + PLACED ( 122580 1080 ) N ;
- delay_10 HB4xp67_ASAP7_75t_L + PLACED ( 136080 1080 ) N ;
- delay_11 HB4xp67_ASAP7_75t_L + PLACED ( 149580 1080 ) N ;
END COMPONENTS
PINS 2 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PLACED ( 0 500 ) N + LAYER M4 ( -12 0 ) ( 12 24 ) ;
- ctl_clk + NET ctl_clk + DIRECTION INPUT + USE SIGNAL
  + PLACED ( 0 1500 ) N + LAYER M4 ( -12 0 ) ( 12 24 ) ;
END PINS
NETS 14 ;
- core_clk ( PIN core_clk ) ( flop_early CLK ) ( delay_0 A ) ;
- ctl_clk ( PIN ctl_clk ) ( flop_control CLK ) ;
- chain_0 ( delay_0 Y ) ( delay_1 A ) ;
- chain_1 ( delay_1 Y ) ( delay_2 A ) ;
- chain_2 ( delay_2 Y ) ( delay_3 A ) ;
- chain_3 ( delay_3 Y ) ( delay_4 A ) ;
- chain_4 ( delay_4 Y ) ( delay_5 A ) ;
- chain_5 ( delay_5 Y ) ( delay_6 A ) ;
- chain_6 ( delay_6 Y ) ( delay_7 A ) ;
- chain_7 ( delay_7 Y ) ( delay_8 A ) ;
- chain_8 ( delay_8 Y ) ( delay_9 A ) ;
- chain_9 ( delay_9 Y ) ( delay_10 A ) ;
- chain_10 ( delay_10 Y ) ( delay_11 A ) ;
- chain_11 ( delay_11 Y ) ( flop_late CLK ) ;
END NETS
END DESIGN
