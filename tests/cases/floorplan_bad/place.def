VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sstb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 11880 ) ( 13680 11880 ) ( 13680 20520 ) ( 41040 20520 ) ( 41040 0 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 760 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 760 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - bank fakeram_256x64 + FIXED ( 20000 0 ) FS ;
    - stray INVx1_ASAP7_75t_L + PLACED ( 2000 15000 ) N ;
    - near INVx1_ASAP7_75t_SL + PLACED ( 18000 5000 ) N ;
    - flop SDFHx1_ASAP7_75t_L + PLACED ( 5000 2000 ) N ;
END COMPONENTS
PINS 3 ;
    - rec_valid + NET rec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20012 42 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 40998 5012 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -272 -1000 ) ( 272 1000 )
        + FIXED ( 30000 10000 ) N ;
END PINS
NETS 2 ;
    - rec_valid ( PIN rec_valid ) ( stray A ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) ( flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
