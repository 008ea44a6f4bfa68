VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ahe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- inverter_0 INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
END COMPONENTS
END DESIGN
