VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - ra SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - rb SDFHx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - rc SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - eco_0 NOR3x1_ASAP7_75t_R + PLACED ( 3000 1350 ) FS ;
    - ry SDFHx1_ASAP7_75t_R + PLACED ( 5054 1350 ) FS ;
    - FILLER_1_10 FILLER_ASAP7_75t_R + PLACED ( 1620 1350 ) FS ;
END COMPONENTS
NETS 2 ;
    - eco_net_0 ( eco_0 Y ) ( ry D ) + USE SIGNAL
      + ROUTED M2 ( 3100 1400 ) ( 5100 * ) ;
    - qa ( ra QN ) ( eco_0 A ) ( rb SI ) + USE SIGNAL
      + ROUTED M2 ( 1200 1100 ) ( 3100 * ) ;
END NETS
END DESIGN
