# Straps on M7 at 2.16 um pitch for each net: far over the share that the grid may take.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN straps_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
TRACKS Y 16 DO 337 STEP 64 LAYER M6 ;
TRACKS X 16 DO 337 STEP 64 LAYER M7 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 32 + SHAPE STRIPE ( 0 1080 ) ( 21600 1080 )
      NEW M6 32 + SHAPE STRIPE ( 0 5400 ) ( 21600 5400 )
      NEW M6 32 + SHAPE STRIPE ( 0 9720 ) ( 21600 9720 )
      NEW M6 32 + SHAPE STRIPE ( 0 14040 ) ( 21600 14040 )
      NEW M6 32 + SHAPE STRIPE ( 0 18360 ) ( 21600 18360 )
      NEW M7 544 + SHAPE STRIPE ( 1080 0 ) ( 1080 21600 )
      NEW M7 544 + SHAPE STRIPE ( 3240 0 ) ( 3240 21600 )
      NEW M7 544 + SHAPE STRIPE ( 5400 0 ) ( 5400 21600 )
      NEW M7 544 + SHAPE STRIPE ( 7560 0 ) ( 7560 21600 )
      NEW M7 544 + SHAPE STRIPE ( 9720 0 ) ( 9720 21600 )
      NEW M7 544 + SHAPE STRIPE ( 11880 0 ) ( 11880 21600 )
      NEW M7 544 + SHAPE STRIPE ( 14040 0 ) ( 14040 21600 )
      NEW M7 544 + SHAPE STRIPE ( 16200 0 ) ( 16200 21600 )
      NEW M7 544 + SHAPE STRIPE ( 18360 0 ) ( 18360 21600 )
      NEW M7 544 + SHAPE STRIPE ( 20520 0 ) ( 20520 21600 )
      ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 32 + SHAPE STRIPE ( 0 2160 ) ( 21600 2160 )
      NEW M6 32 + SHAPE STRIPE ( 0 6480 ) ( 21600 6480 )
      NEW M6 32 + SHAPE STRIPE ( 0 10800 ) ( 21600 10800 )
      NEW M6 32 + SHAPE STRIPE ( 0 15120 ) ( 21600 15120 )
      NEW M6 32 + SHAPE STRIPE ( 0 19440 ) ( 21600 19440 )
      NEW M7 544 + SHAPE STRIPE ( 2160 0 ) ( 2160 21600 )
      NEW M7 544 + SHAPE STRIPE ( 4320 0 ) ( 4320 21600 )
      NEW M7 544 + SHAPE STRIPE ( 6480 0 ) ( 6480 21600 )
      NEW M7 544 + SHAPE STRIPE ( 8640 0 ) ( 8640 21600 )
      NEW M7 544 + SHAPE STRIPE ( 10800 0 ) ( 10800 21600 )
      NEW M7 544 + SHAPE STRIPE ( 12960 0 ) ( 12960 21600 )
      NEW M7 544 + SHAPE STRIPE ( 15120 0 ) ( 15120 21600 )
      NEW M7 544 + SHAPE STRIPE ( 17280 0 ) ( 17280 21600 )
      NEW M7 544 + SHAPE STRIPE ( 19440 0 ) ( 19440 21600 )
      NEW M7 544 + SHAPE STRIPE ( 21600 0 ) ( 21600 21600 )
      ;
END SPECIALNETS
END DESIGN
