VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ahe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62160 62160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 60810 N DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_sequencer.g_bank\[0\].u_ucode.u_macro fakeram_256x64 + FIXED ( 2000 2000 ) FS ;
    - u_texel.u_stage_even.u_macro fakeregfile_64x64 + FIXED ( 10000 10000 ) N ;
    - u_ctl.state_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 40000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 50000 0 ) N ;
    - hit_valid + NET hit_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 62160 30000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 0 ) ( 12 48 )
        + PLACED ( 3000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 4000 0 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_ctl.state_reg CLK ) + USE SIGNAL ;
    - hit_valid ( PIN hit_valid ) ( u_ctl.state_reg D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_ctl.state_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
