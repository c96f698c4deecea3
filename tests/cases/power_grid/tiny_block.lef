VERSION 5.8 ;
MACRO tiny_block
  CLASS BLOCK ;
  SIZE 100 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 48 0 52 20 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 78 0 82 20 ;
    END
  END VSS
END tiny_block
END LIBRARY
