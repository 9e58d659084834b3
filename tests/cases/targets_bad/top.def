# Top with a 40 um channel, a square die and pins on the wrong edges
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pur_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 2160000 ) ;
COMPONENTS 4 ;
    - u_group0 pur_group + FIXED ( 25440 11340 ) N ;
    - u_group1 pur_group + FIXED ( 25440 527940 ) N ;
    - u_group2 pur_group + FIXED ( 25440 1074540 ) FS ;
    - u_group3 pur_group + FIXED ( 25440 1591140 ) FS ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -2500 ) ( 1000 2500 )
        + FIXED ( 1000 1000000 ) N ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2999640 400020 ) N ;
    - adc_valid + NET adc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1042020 ) N ;
    - evt_valid + NET evt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 922740 ) N ;
    - s_axi_awready + NET s_axi_awready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2999640 1200060 ) N ;
END PINS
END DESIGN
