# Two pins of the block's abstract with their antenna statements
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO flinders_cov
  FOREIGN flinders_cov 0 0 ;
  CLASS BLOCK ;
  SIZE 2417.76 BY 1523.34 ;
  PIN mat_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.0609 LAYER Metal1 ;
    ANTENNAPARTIALMETALAREA 2.2970 LAYER Metal2 ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
    ANTENNADIFFAREA 1.4136 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2175.26 1522.34 2175.46 1523.34 ;
    END
  END mat_valid
  PIN snap_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.0609 LAYER Metal1 ;
    ANTENNAPARTIALMETALAREA 4.6809 LAYER Metal2 ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
    ANTENNADIFFAREA 2.0154 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  132.38 1522.34 132.58 1523.34 ;
    END
  END snap_valid
END flinders_cov

END LIBRARY
