# The abstract of final.def as laypnr's write_abstract_lef -bloat_occupied_layers writes it, by hand: every layer
# obstructed over the bounding box, 23 nm beyond it to the south and north, so the notch, M8 and M9 are blocked.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sstb
  FOREIGN sstb 0 0 ;
  CLASS BLOCK ;
  SIZE 41.04 BY 20.52 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.208 0 2.232 0.084 ;
    END
  END clk
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.368 0 4.392 0.084 ;
    END
  END hclk
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.528 0 6.552 0.084 ;
    END
  END irq
  PIN rec_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  13.68 14.4 13.764 14.424 ;
    END
  END rec_valid
  PIN rec_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  13.68 17.088 13.764 17.112 ;
    END
  END rec_ready
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  40.956 2.4 41.04 2.424 ;
    END
  END out_valid
  PIN out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  40.956 7.2 41.04 7.224 ;
    END
  END out_ready
  PIN out_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  40.956 12 41.04 12.024 ;
    END
  END out_last
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  19.728 0 20.272 20.52 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  25.128 0 25.672 20.52 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 -0.023 41.04 20.543 ;
    LAYER M2 ;
     RECT  0 -0.023 41.04 20.543 ;
    LAYER M3 ;
     RECT  0 -0.023 41.04 20.543 ;
    LAYER M4 ;
     RECT  0 -0.023 41.04 20.543 ;
    LAYER M5 ;
     RECT  0 -0.023 41.04 20.543 ;
    LAYER M6 ;
     RECT  0 -0.023 41.04 20.543 ;
    LAYER M7 ;
     RECT  0 -0.023 41.04 20.543 ;
    LAYER M8 ;
     RECT  0 -0.023 41.04 20.543 ;
    LAYER M9 ;
     RECT  0 -0.023 41.04 20.543 ;
  END
END sstb

END LIBRARY
