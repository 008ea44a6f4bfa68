VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ahe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_inverter INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- u_icg ICGx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- u_lane/flop_gated DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
- u_ctl/flop_direct DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
- u_ctl/flop_buffered DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
END COMPONENTS
PINS 2 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
- core_clk ( PIN core_clk ) ( u_icg CLK ) ( u_ctl/flop_direct CLK ) ( u_inverter A ) ;
- enable ( PIN enable ) ( u_icg ENA ) ( u_icg SE ) ;
- gated_clk ( u_icg GCLK ) ( u_lane/flop_gated CLK ) ;
- inverted_clk ( u_inverter Y ) ( u_ctl/flop_buffered CLK ) ;
END NETS
END DESIGN
