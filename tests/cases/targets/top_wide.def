VERSION 5.8 ;
DESIGN qm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60000 ) ;
COMPONENTS 10 ;
    - u_slice_0 qm_slice + FIXED ( 2000 40000 ) N ;
    - u_slice_1 qm_slice + FIXED ( 24000 40000 ) N ;
    - u_slice_2 qm_slice + FIXED ( 46000 40000 ) N ;
    - u_slice_3 qm_slice + FIXED ( 74000 40000 ) N ;
    - u_slice_4 qm_slice + FIXED ( 2000 2000 ) MX ;
    - u_slice_5 qm_slice + FIXED ( 24000 2000 ) MX ;
    - u_slice_6 qm_slice + FIXED ( 46000 2000 ) MX ;
    - u_slice_7 qm_slice + FIXED ( 74000 2000 ) MX ;
    - spine_0 INVx1_ASAP7_75t_R + PLACED ( 2000 30000 ) N ;
    - spine_1 INVx1_ASAP7_75t_L + PLACED ( 3000 30000 ) N ;
END COMPONENTS
END DESIGN
