# ----------------------------------------------------------------------
# dfc.lef
# Abstract of the planted views fault
# ----------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dfc
  FOREIGN dfc 0 0 ;
  CLASS BLOCK ;
  SIZE 200 BY 100 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.159000 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  39.95 0 40.09 0.49 ;
    END
  END core_clk
  PIN core_reset_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.159000 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  53.75 0 53.89 0.49 ;
    END
  END core_reset_n
  PIN result_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.159000 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  90.55 0 90.69 0.49 ;
    END
  END result_data[0]
  PIN result_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.159000 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  95.15 0 95.29 0.49 ;
    END
  END result_data[1]
  PIN result_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.159000 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  99.75 0 99.89 0.49 ;
    END
  END result_data[2]
  PIN result_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.159000 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  104.35 0 104.49 0.49 ;
    END
  END result_data[3]
  PIN result_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.159000 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  108.95 0 109.09 0.49 ;
    END
  END result_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.159000 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  0 40.1 0.8 40.4 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.159000 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  0 46.9 0.8 47.2 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.159000 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  0 53.7 0.8 54 ;
    END
  END scan_in[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  10 29.2 190 30.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  10 69.2 190 70.8 ;
    END
  END VSS
  OBS
    LAYER li1 ;
     RECT  0 0 200 100 ;
    LAYER met1 ;
     RECT  0 0 200 100 ;
    LAYER met2 ;
     RECT  0 0 200 100 ;
    LAYER met3 ;
     RECT  0 0 200 100 ;
    LAYER met4 ;
     RECT  0 0 200 100 ;
    LAYER met5 ;
     RECT  0 0 200 100 ;
  END
END dfc
END LIBRARY
