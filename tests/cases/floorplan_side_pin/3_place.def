VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csa_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 89856 81540 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 5 ;
    - chi_rxreqflit[0] + NET chi_rxreqflit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 72 40524 ) N ;
    - chi_rxreqflit[1] + NET chi_rxreqflit[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -72 ) ( 9 72 )
        + FIXED ( 10269 72 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + FIXED ( 44412 81468 ) N ;
    - half_clk + NET half_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + FIXED ( 44796 81468 ) N ;
    - quarter_clk + NET quarter_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + FIXED ( 45180 81468 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
