# Written by tests/em/make_fixtures.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_fixture ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
VIAS 5 ;
    - via1_2_4000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10 ;
    - via2_3_4000_440_1_10_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 10 ;
    - via3_4_4000_440_1_10_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 10 ;
    - via4_5_4000_440_1_10_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 10 ;
    - via5_6_4000_440_1_4_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 530 420  + ROWCOL 1 4 ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -5000 ) ( 2000 5000 )
        + FIXED ( 20000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -5000 ) ( 2000 5000 )
        + FIXED ( 40000 5000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 20000 0 ) ( 20000 40000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 5000 11340 ) ( 55000 11340 )
      NEW Metal5 620 + SHAPE DRCFILL ( 18010 11340 ) ( 21990 11340 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 11340 ) via1_2_4000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 20000 11340 ) via2_3_4000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 20000 11340 ) via3_4_4000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 20000 11340 ) via4_5_4000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 20000 11340 ) via5_6_4000_440_1_4_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 5000 26460 ) ( 55000 26460 )
      NEW Metal5 620 + SHAPE DRCFILL ( 18010 26460 ) ( 21990 26460 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 26460 ) via1_2_4000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 20000 26460 ) via2_3_4000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 20000 26460 ) via3_4_4000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 20000 26460 ) via4_5_4000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 20000 26460 ) via5_6_4000_440_1_4_840_840 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 40000 0 ) ( 40000 40000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 5000 18900 ) ( 55000 18900 )
      NEW Metal5 620 + SHAPE DRCFILL ( 38010 18900 ) ( 41990 18900 )
      NEW Metal1 0 + SHAPE STRIPE ( 40000 18900 ) via1_2_4000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 40000 18900 ) via2_3_4000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 40000 18900 ) via3_4_4000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 40000 18900 ) via4_5_4000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 40000 18900 ) via5_6_4000_440_1_4_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 5000 34020 ) ( 55000 34020 )
      NEW Metal5 620 + SHAPE DRCFILL ( 38010 34020 ) ( 41990 34020 )
      NEW Metal1 0 + SHAPE STRIPE ( 40000 34020 ) via1_2_4000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 40000 34020 ) via2_3_4000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 40000 34020 ) via3_4_4000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 40000 34020 ) via4_5_4000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 40000 34020 ) via5_6_4000_440_1_4_840_840 ;
END SPECIALNETS
END DESIGN
