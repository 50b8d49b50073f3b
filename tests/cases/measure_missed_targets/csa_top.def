# Top whose u_port1 stands 3.6 um right of its place, which widens its left channel to 13.968 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csa_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 316980 ) ( 300672 316980 ) ( 300672 243540 ) ( 501120 243540 ) ( 501120 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 9240 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 241920 FS DO 9240 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 315630 N DO 5528 BY 1 STEP 54 0 ;
COMPONENTS 28 ;
    - u_port0 csa_port + FIXED ( 5184 5400 ) N ;
    - u_port1 csa_port + FIXED ( 109008 5400 ) N ;
    - u_port2 csa_port + FIXED ( 205632 5400 ) N ;
    - u_port3 csa_port + FIXED ( 305856 5400 ) N ;
    - u_port4 csa_port + FIXED ( 406080 5400 ) N ;
    - u_port5 csa_port + FIXED ( 5184 211140 ) FS ;
    - u_port6 csa_port + FIXED ( 105408 211140 ) FS ;
    - u_port7 csa_port + FIXED ( 205632 211140 ) FS ;
    - u_pair0.u_sram0.u_macro fakeram7_64x256 + FIXED ( 5184 108000 ) FN ;
    - u_pair0.u_sram1.u_macro fakeram7_64x256 + FIXED ( 30000 108000 ) N ;
    - u_pair1.u_sram0.u_macro fakeram7_64x256 + FIXED ( 55184 108000 ) FN ;
    - u_pair1.u_sram1.u_macro fakeram7_64x256 + FIXED ( 80000 108000 ) N ;
    - u_pair2.u_sram0.u_macro fakeram7_64x256 + FIXED ( 105184 108000 ) FN ;
    - u_pair2.u_sram1.u_macro fakeram7_64x256 + FIXED ( 130000 108000 ) N ;
    - u_pair3.u_sram0.u_macro fakeram7_64x256 + FIXED ( 155184 108000 ) FN ;
    - u_pair3.u_sram1.u_macro fakeram7_64x256 + FIXED ( 180000 108000 ) N ;
    - u_pair4.u_sram0.u_macro fakeram7_64x256 + FIXED ( 205184 108000 ) FN ;
    - u_pair4.u_sram1.u_macro fakeram7_64x256 + FIXED ( 230000 108000 ) N ;
    - u_pair5.u_sram0.u_macro fakeram7_64x256 + FIXED ( 255184 108000 ) FN ;
    - u_pair5.u_sram1.u_macro fakeram7_64x256 + FIXED ( 280000 108000 ) N ;
    - u_pair6.u_sram0.u_macro fakeram7_64x256 + FIXED ( 305184 108000 ) FN ;
    - u_pair6.u_sram1.u_macro fakeram7_64x256 + FIXED ( 330000 108000 ) N ;
    - u_pair7.u_sram0.u_macro fakeram7_64x256 + FIXED ( 355184 108000 ) FN ;
    - u_pair7.u_sram1.u_macro fakeram7_64x256 + FIXED ( 380000 108000 ) N ;
    - u_hdrq0.u_sram.u_macro fakeram_256x128 + FIXED ( 400000 156960 ) FN ;
    - u_hdrq1.u_sram.u_macro fakeram_256x128 + FIXED ( 440000 156960 ) N ;
    - u_top_a BUFx2_ASAP7_75t_R + PLACED ( 450000 1080 ) N ;
    - u_top_b BUFx2_ASAP7_75t_L + PLACED ( 451080 1080 ) N ;
END COMPONENTS
END DESIGN
