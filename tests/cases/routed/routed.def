VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
- a ( u1 Y ) ( u2 A )
  + ROUTED M2 ( 100 200 ) ( 300 * ) ;
- b ( u2 Y ) ( PIN out )
  + ROUTED M2 ( 300 200 ) ( 500 * ) ;
- tie ( u3 H ) ;
END NETS
END DESIGN
