VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 603072 219780 ) ;
COMPONENTS 24 ;
- u_slice_0 qm_slice + FIRM ( 16416 133380 ) N ;
- u_slice_1 qm_slice + FIRM ( 160416 133380 ) N ;
- u_slice_2 qm_slice + FIRM ( 304416 133380 ) N ;
- u_slice_3 qm_slice + FIRM ( 448416 133380 ) N ;
- u_slice_4 qm_slice + FIRM ( 16416 0 ) FS ;
- u_slice_5 qm_slice + FIRM ( 160416 0 ) FS ;
- u_slice_6 qm_slice + FIRM ( 304416 0 ) FS ;
- u_slice_7 qm_slice + FIRM ( 448416 0 ) FS ;
- chain0_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 100000 ) N ;
- chain1_flop SDFHx1_ASAP7_75t_R + PLACED ( 50000 100000 ) N ;
- chain2_flop SDFHx1_ASAP7_75t_R + PLACED ( 80000 100000 ) N ;
- chain3_flop SDFHx1_ASAP7_75t_R + PLACED ( 110000 100000 ) N ;
- chain4_flop SDFHx1_ASAP7_75t_R + PLACED ( 140000 100000 ) N ;
- chain5_flop SDFHx1_ASAP7_75t_R + PLACED ( 170000 100000 ) N ;
- chain6_flop SDFHx1_ASAP7_75t_R + PLACED ( 200000 100000 ) N ;
- chain7_flop SDFHx1_ASAP7_75t_R + PLACED ( 230000 100000 ) N ;
- chain8_flop SDFHx1_ASAP7_75t_R + PLACED ( 260000 100000 ) N ;
- chain9_flop SDFHx1_ASAP7_75t_R + PLACED ( 290000 100000 ) N ;
- chain10_flop SDFHx1_ASAP7_75t_R + PLACED ( 320000 100000 ) N ;
- chain11_flop SDFHx1_ASAP7_75t_R + PLACED ( 350000 100000 ) N ;
- chain12_flop SDFHx1_ASAP7_75t_R + PLACED ( 380000 100000 ) N ;
- chain13_flop SDFHx1_ASAP7_75t_R + PLACED ( 410000 100000 ) N ;
- chain14_flop SDFHx1_ASAP7_75t_R + PLACED ( 440000 100000 ) N ;
- chain15_flop SDFHx1_ASAP7_75t_R + PLACED ( 470000 100000 ) N ;
END COMPONENTS
PINS 35 ;
- enq_valid[0] + NET enq_valid[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -16 -200 ) ( 16 200 )
    + PLACED ( 200 110000 ) N ;
- deq_req_valid[0] + NET deq_req_valid[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -16 -200 ) ( 16 200 )
    + PLACED ( 602872 110000 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 301000 200 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 250000 200 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 280000 200 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 250256 200 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 280256 200 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 250512 200 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 280512 200 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 250768 200 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 280768 200 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 251024 200 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 281024 200 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 251280 200 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 281280 200 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 251536 200 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 281536 200 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 251792 200 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 281792 200 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 252048 200 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 282048 200 ) N ;
- scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 252304 200 ) N ;
- scan_out[9] + NET scan_out[9] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 282304 200 ) N ;
- scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 252560 200 ) N ;
- scan_out[10] + NET scan_out[10] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 282560 200 ) N ;
- scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 252816 200 ) N ;
- scan_out[11] + NET scan_out[11] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 282816 200 ) N ;
- scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 253072 200 ) N ;
- scan_out[12] + NET scan_out[12] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 283072 200 ) N ;
- scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 253328 200 ) N ;
- scan_out[13] + NET scan_out[13] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 283328 200 ) N ;
- scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 253584 200 ) N ;
- scan_out[14] + NET scan_out[14] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 283584 200 ) N ;
- scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 253840 200 ) N ;
- scan_out[15] + NET scan_out[15] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 283840 200 ) N ;
END PINS
NETS 32 ;
- scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SI ) ;
- chain0_out ( chain0_flop QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) ;
- chain1_out ( chain1_flop QN ) ( PIN scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ( chain2_flop SI ) ;
- chain2_out ( chain2_flop QN ) ( PIN scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ( chain3_flop SI ) ;
- chain3_out ( chain3_flop QN ) ( PIN scan_out[3] ) ;
- scan_in[4] ( PIN scan_in[4] ) ( chain4_flop SI ) ;
- chain4_out ( chain4_flop QN ) ( PIN scan_out[4] ) ;
- scan_in[5] ( PIN scan_in[5] ) ( chain5_flop SI ) ;
- chain5_out ( chain5_flop QN ) ( PIN scan_out[5] ) ;
- scan_in[6] ( PIN scan_in[6] ) ( chain6_flop SI ) ;
- chain6_out ( chain6_flop QN ) ( PIN scan_out[6] ) ;
- scan_in[7] ( PIN scan_in[7] ) ( chain7_flop SI ) ;
- chain7_out ( chain7_flop QN ) ( PIN scan_out[7] ) ;
- scan_in[8] ( PIN scan_in[8] ) ( chain8_flop SI ) ;
- chain8_out ( chain8_flop QN ) ( PIN scan_out[8] ) ;
- scan_in[9] ( PIN scan_in[9] ) ( chain9_flop SI ) ;
- chain9_out ( chain9_flop QN ) ( PIN scan_out[9] ) ;
- scan_in[10] ( PIN scan_in[10] ) ( chain10_flop SI ) ;
- chain10_out ( chain10_flop QN ) ( PIN scan_out[10] ) ;
- scan_in[11] ( PIN scan_in[11] ) ( chain11_flop SI ) ;
- chain11_out ( chain11_flop QN ) ( PIN scan_out[11] ) ;
- scan_in[12] ( PIN scan_in[12] ) ( chain12_flop SI ) ;
- chain12_out ( chain12_flop QN ) ( PIN scan_out[12] ) ;
- scan_in[13] ( PIN scan_in[13] ) ( chain13_flop SI ) ;
- chain13_out ( chain13_flop QN ) ( PIN scan_out[13] ) ;
- scan_in[14] ( PIN scan_in[14] ) ( chain14_flop SI ) ;
- chain14_out ( chain14_flop QN ) ( PIN scan_out[14] ) ;
- scan_in[15] ( PIN scan_in[15] ) ( chain15_flop SI ) ;
- chain15_out ( chain15_flop QN ) ( PIN scan_out[15] ) ;
END NETS
END DESIGN
