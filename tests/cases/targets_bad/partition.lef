# Partition with an ADC pin moved east and a lane pin among the others
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pur_group
  CLASS BLOCK ;
  SIZE 1966.56 BY 506.52 ;
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1965.84 217.88 1966.56 218.08 ;
    END
  END adc_data[0]
  PIN adc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 240.56 0.72 240.76 ;
    END
  END adc_valid
  PIN cfg_sel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1965.84 50.24 1966.56 50.44 ;
    END
  END cfg_sel
  PIN lane_trig[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1965.84 100.1 1966.56 100.3 ;
    END
  END lane_trig[0]
  PIN lane_trig[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1965.84 350.3 1966.56 350.5 ;
    END
  END lane_trig[1]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT  1965.84 200.0 1966.56 200.2 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1956.7 0 1958.9 506.52 ;
    END
  END VDD
END pur_group

END LIBRARY
