VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO katsura_siso
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN katsura_siso 0 0 ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 1.9 0.3 2.1 ;
    END
  END clk
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 4.9 0.3 5.1 ;
    END
  END in_valid
  PIN out_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 19.7 4.9 20 5.1 ;
    END
  END out_valid[0]
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 9.9 0 10.1 0.3 ;
    END
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 2 8 5 10 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT 1 1 19 9 ;
  END
END katsura_siso

END LIBRARY
