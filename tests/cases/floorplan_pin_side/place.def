VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_side ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 32160 18900 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 47 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 47 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 47 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - first sg13g2_sdfrbpq_1 + PLACED ( 4800 3780 ) N ;
    - second sg13g2_sdfrbpq_1 + PLACED ( 4800 7560 ) FS ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + FIXED ( 500 4620 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + FIXED ( 500 6720 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + FIXED ( 500 8820 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + FIXED ( 500 10920 ) N ;
    - scan_out[0] + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + FIXED ( 500 13020 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + FIXED ( 500 15120 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + FIXED ( 500 17220 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( first RESET_B ) ( second RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SCE ) ( second SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SCD ) + USE SIGNAL ;
    - d ( PIN d ) ( first D ) + USE SIGNAL ;
    - middle ( first Q ) ( second D ) ( second SCD ) + USE SIGNAL ;
    - q ( PIN q ) ( PIN scan_out[0] ) ( second Q ) + USE SIGNAL ;
END NETS
END DESIGN
