VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dc_current_narrow ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
VIAS 1 ;
    - via6_7_4000_4000_2_2_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 570 500 500 570  + ROWCOL 2 2  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 500 + SHAPE STRIPE ( 0 5000 ) ( 100000 5000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 50000 0 ) ( 50000 20000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 5000 ) via6_7_4000_4000_2_2_1960_1960 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 0 15000 ) ( 100000 15000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 60000 0 ) ( 60000 20000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 60000 15000 ) via6_7_4000_4000_2_2_1960_1960 ;
END SPECIALNETS
END DESIGN
