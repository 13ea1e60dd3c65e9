VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO atcam_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 176.000 BY 140.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
      RECT 87.984 139.900 88.008 140.000 ;
    END
  END clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 0.000 0.000 0.024 0.100 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 0.048 0.000 0.072 0.100 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 0.096 0.000 0.120 0.100 ;
    END
  END scan_out[0]
END atcam_bank

MACRO atcam_rstore
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 340.000 BY 119.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
      RECT 170.016 118.900 170.040 119.000 ;
    END
  END clk
END atcam_rstore

END LIBRARY
