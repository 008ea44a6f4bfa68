VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ahe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62160 62160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_ctl.chain0_stage0 SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_ctl.chain1_stage0 SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_ctl.chain2_stage0 SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_ctl.chain3_stage0 SDFHx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u_ctl.chain4_stage0 SDFHx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - u_ctl.chain5_stage0 SDFHx1_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - u_ctl.chain6_stage0 SDFHx1_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
    - u_ctl.chain7_stage0 SDFHx1_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
    - u_ctl.chain7_stage1 SDFHx1_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
    - u_ctl.chain7_stage2 SDFHx1_ASAP7_75t_L + PLACED ( 11000 1080 ) N ;
END COMPONENTS
PINS 17 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 1000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 2000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 3000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 4000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 5000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 6000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 7000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 8000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 9000 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 10000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 11000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 12000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 13000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 14000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 15000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 16000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 17000 0 ) N ;
END PINS
NETS 19 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ctl.chain0_stage0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_ctl.chain0_stage0 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_ctl.chain1_stage0 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_ctl.chain1_stage0 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_ctl.chain2_stage0 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_ctl.chain2_stage0 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_ctl.chain3_stage0 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_ctl.chain3_stage0 QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_ctl.chain4_stage0 SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_ctl.chain4_stage0 QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_ctl.chain5_stage0 SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_ctl.chain5_stage0 QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_ctl.chain6_stage0 SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_ctl.chain6_stage0 QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_ctl.chain7_stage0 SI ) + USE SIGNAL ;
    - q_u_ctl.chain7_stage0 ( u_ctl.chain7_stage0 QN ) ( u_ctl.chain7_stage1 SI ) + USE SIGNAL ;
    - q_u_ctl.chain7_stage1 ( u_ctl.chain7_stage1 QN ) ( u_ctl.chain7_stage2 SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_ctl.chain7_stage2 QN ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_ctl.chain0_stage0 CLK ) ( u_ctl.chain1_stage0 CLK ) ( u_ctl.chain2_stage0 CLK ) ( u_ctl.chain3_stage0 CLK ) ( u_ctl.chain4_stage0 CLK ) ( u_ctl.chain5_stage0 CLK ) ( u_ctl.chain6_stage0 CLK ) ( u_ctl.chain7_stage0 CLK ) ( u_ctl.chain7_stage1 CLK ) ( u_ctl.chain7_stage2 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
