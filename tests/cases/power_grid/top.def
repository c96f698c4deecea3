VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 60000 ) ;
VIAS 1 ;
    - via6_7 + VIARULE viaTop2Array + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2 + CUTSPACING 1060 1060 + ENCLOSURE 500 500 500 500 + ROWCOL 1 2 ;
END VIAS
COMPONENTS 1 ;
    - u_engine_0 tiny_block + FIXED ( 20000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal2 ( -5000 0 ) ( 5000 10000 ) + FIXED ( 70000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER TopMetal2 ( -5000 0 ) ( 5000 10000 ) + FIXED ( 100000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 70000 0 ) ( 70000 60000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 70000 30000 ) via6_7 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 100000 0 ) ( 100000 60000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 100000 30000 ) via6_7 ;
END SPECIALNETS
END DESIGN
