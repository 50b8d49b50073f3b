# Partition of three cells, two of them SLVT, far below its utilization target
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csa_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 89856 99900 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1624 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 98550 FS DO 1624 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_c INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
END COMPONENTS
END DESIGN
