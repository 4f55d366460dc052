VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
- a ( u1 Y ) ( u2 A )
  + ROUTED M2 ( 100 200 ) ( 300 * ) ;
- b ( u2 Y ) ( PIN out ) ;
END NETS
END DESIGN
