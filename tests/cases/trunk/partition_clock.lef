VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tpg_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 48.00 BY 37.80 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT 47.50 18.90 48.00 19.40 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 47.50 10.08 48.00 10.58 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 47.50 25.20 48.00 25.70 ;
    END
  END data_out
  OBS
    LAYER Metal1 ;
      RECT 0 0 47.00 37.80 ;
  END
END tpg_partition

END LIBRARY
