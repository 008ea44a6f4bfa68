VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ahe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62160 62160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 60810 N DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - spare_0_0_nand0 NAND2x1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - spare_0_0_nor0 NOR2x1_ASAP7_75t_L + PLACED ( 2324 1080 ) N ;
    - spare_0_0_inv0 INVx2_ASAP7_75t_L + PLACED ( 2648 1080 ) N ;
    - spare_0_0_buf0 BUFx2_ASAP7_75t_L + PLACED ( 2864 1080 ) N ;
    - spare_0_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 3134 1080 ) N ;
    - spare_0_0_andor0 AO22x1_ASAP7_75t_L + PLACED ( 3296 1080 ) N ;
    - spare_0_0_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 3782 1080 ) N ;
    - spare_0_1_nand0 NAND2x1_ASAP7_75t_L + PLACED ( 2000 1350 ) FS ;
    - spare_0_1_nor0 NOR2x1_ASAP7_75t_L + PLACED ( 2324 1350 ) FS ;
    - spare_0_1_inv0 INVx2_ASAP7_75t_L + PLACED ( 2648 1350 ) FS ;
    - spare_0_1_buf0 BUFx2_ASAP7_75t_L + PLACED ( 2864 1350 ) FS ;
    - spare_0_1_tie TIELOx1_ASAP7_75t_L + PLACED ( 3134 1350 ) FS ;
    - spare_0_1_andor0 AO22x1_ASAP7_75t_L + PLACED ( 3296 1350 ) FS ;
    - spare_0_1_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 3782 1350 ) FS ;
    - u_ctl.state_reg SDFHx1_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
    - u_intake.valid_reg SDFHx1_ASAP7_75t_L + PLACED ( 3000 55080 ) N ;
    - g_pair\[2\].u_pair.busy_reg SDFHx1_ASAP7_75t_L + PLACED ( 30000 30240 ) N ;
    - u_texel.pending_reg SDFHx1_ASAP7_75t_L + PLACED ( 55000 3240 ) N ;
    - u_verdict.valid_reg SDFHx1_ASAP7_75t_L + PLACED ( 55000 58050 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 2000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 3000 0 ) N ;
END PINS
NETS 4 ;
    - spare_0_0_low ( spare_0_0_tie L ) ( spare_0_0_nand0 A ) ( spare_0_0_nand0 B ) ( spare_0_0_nor0 A ) ( spare_0_0_nor0 B )
      ( spare_0_0_inv0 A ) ( spare_0_0_buf0 A ) ( spare_0_0_andor0 A1 ) ( spare_0_0_andor0 A2 ) ( spare_0_0_andor0 B1 )
      ( spare_0_0_andor0 B2 ) ( spare_0_0_flop0 CLK ) ( spare_0_0_flop0 D ) ( spare_0_0_flop0 SE ) ( spare_0_0_flop0 SI ) + USE SIGNAL ;
    - spare_0_1_low ( spare_0_1_tie L ) ( spare_0_1_nand0 A ) ( spare_0_1_nand0 B ) ( spare_0_1_nor0 A ) ( spare_0_1_nor0 B )
      ( spare_0_1_inv0 A ) ( spare_0_1_buf0 A ) ( spare_0_1_andor0 A1 ) ( spare_0_1_andor0 A2 ) ( spare_0_1_andor0 B1 )
      ( spare_0_1_andor0 B2 ) ( spare_0_1_flop0 CLK ) ( spare_0_1_flop0 D ) ( spare_0_1_flop0 SE ) ( spare_0_1_flop0 SI ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ctl.state_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_ctl.state_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
