VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 603072 219780 ) ;
COMPONENTS 44 ;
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
- chain16_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 110000 ) N ;
- chain17_flop SDFHx1_ASAP7_75t_R + PLACED ( 50000 110000 ) N ;
- chain18_flop SDFHx1_ASAP7_75t_R + PLACED ( 80000 110000 ) N ;
- chain19_flop SDFHx1_ASAP7_75t_R + PLACED ( 110000 110000 ) N ;
- chain20_flop SDFHx1_ASAP7_75t_R + PLACED ( 140000 110000 ) N ;
- chain21_flop SDFHx1_ASAP7_75t_R + PLACED ( 170000 110000 ) N ;
- chain22_flop SDFHx1_ASAP7_75t_R + PLACED ( 200000 110000 ) N ;
- chain23_flop SDFHx1_ASAP7_75t_R + PLACED ( 230000 110000 ) N ;
- chain24_flop SDFHx1_ASAP7_75t_R + PLACED ( 260000 110000 ) N ;
- chain25_flop SDFHx1_ASAP7_75t_R + PLACED ( 290000 110000 ) N ;
- chain26_flop SDFHx1_ASAP7_75t_R + PLACED ( 320000 110000 ) N ;
- chain27_flop SDFHx1_ASAP7_75t_R + PLACED ( 350000 110000 ) N ;
- chain28_flop SDFHx1_ASAP7_75t_R + PLACED ( 380000 110000 ) N ;
- chain29_flop SDFHx1_ASAP7_75t_R + PLACED ( 410000 110000 ) N ;
- chain30_flop SDFHx1_ASAP7_75t_R + PLACED ( 440000 110000 ) N ;
- chain31_flop SDFHx1_ASAP7_75t_R + PLACED ( 470000 110000 ) N ;
- enq_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 120000 ) N ;
- enq_register DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 120000 ) N ;
- ready_register DFFHQNx1_ASAP7_75t_R + PLACED ( 595000 120000 ) N ;
- ready_inverter INVx1_ASAP7_75t_R + PLACED ( 598000 120000 ) N ;
END COMPONENTS
PINS 69 ;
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
- scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 254096 200 ) N ;
- scan_out[16] + NET scan_out[16] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 284096 200 ) N ;
- scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 254352 200 ) N ;
- scan_out[17] + NET scan_out[17] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 284352 200 ) N ;
- scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 254608 200 ) N ;
- scan_out[18] + NET scan_out[18] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 284608 200 ) N ;
- scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 254864 200 ) N ;
- scan_out[19] + NET scan_out[19] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 284864 200 ) N ;
- scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 255120 200 ) N ;
- scan_out[20] + NET scan_out[20] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 285120 200 ) N ;
- scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 255376 200 ) N ;
- scan_out[21] + NET scan_out[21] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 285376 200 ) N ;
- scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 255632 200 ) N ;
- scan_out[22] + NET scan_out[22] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 285632 200 ) N ;
- scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 255888 200 ) N ;
- scan_out[23] + NET scan_out[23] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 285888 200 ) N ;
- scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 256144 200 ) N ;
- scan_out[24] + NET scan_out[24] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 286144 200 ) N ;
- scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 256400 200 ) N ;
- scan_out[25] + NET scan_out[25] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 286400 200 ) N ;
- scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 256656 200 ) N ;
- scan_out[26] + NET scan_out[26] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 286656 200 ) N ;
- scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 256912 200 ) N ;
- scan_out[27] + NET scan_out[27] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 286912 200 ) N ;
- scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 257168 200 ) N ;
- scan_out[28] + NET scan_out[28] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 287168 200 ) N ;
- scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 257424 200 ) N ;
- scan_out[29] + NET scan_out[29] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 287424 200 ) N ;
- scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 257680 200 ) N ;
- scan_out[30] + NET scan_out[30] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 287680 200 ) N ;
- scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 257936 200 ) N ;
- scan_out[31] + NET scan_out[31] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -200 ) ( 16 200 )
    + PLACED ( 287936 200 ) N ;
- enq_data[0] + NET enq_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -16 -200 ) ( 16 200 )
    + PLACED ( 200 120000 ) N ;
- deq_req_ready[6] + NET deq_req_ready[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -16 -200 ) ( 16 200 )
    + PLACED ( 602872 120000 ) N ;
END PINS
NETS 68 ;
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
- scan_in[16] ( PIN scan_in[16] ) ( chain16_flop SI ) ;
- chain16_out ( chain16_flop QN ) ( PIN scan_out[16] ) ;
- scan_in[17] ( PIN scan_in[17] ) ( chain17_flop SI ) ;
- chain17_out ( chain17_flop QN ) ( PIN scan_out[17] ) ;
- scan_in[18] ( PIN scan_in[18] ) ( chain18_flop SI ) ;
- chain18_out ( chain18_flop QN ) ( PIN scan_out[18] ) ;
- scan_in[19] ( PIN scan_in[19] ) ( chain19_flop SI ) ;
- chain19_out ( chain19_flop QN ) ( PIN scan_out[19] ) ;
- scan_in[20] ( PIN scan_in[20] ) ( chain20_flop SI ) ;
- chain20_out ( chain20_flop QN ) ( PIN scan_out[20] ) ;
- scan_in[21] ( PIN scan_in[21] ) ( chain21_flop SI ) ;
- chain21_out ( chain21_flop QN ) ( PIN scan_out[21] ) ;
- scan_in[22] ( PIN scan_in[22] ) ( chain22_flop SI ) ;
- chain22_out ( chain22_flop QN ) ( PIN scan_out[22] ) ;
- scan_in[23] ( PIN scan_in[23] ) ( chain23_flop SI ) ;
- chain23_out ( chain23_flop QN ) ( PIN scan_out[23] ) ;
- scan_in[24] ( PIN scan_in[24] ) ( chain24_flop SI ) ;
- chain24_out ( chain24_flop QN ) ( PIN scan_out[24] ) ;
- scan_in[25] ( PIN scan_in[25] ) ( chain25_flop SI ) ;
- chain25_out ( chain25_flop QN ) ( PIN scan_out[25] ) ;
- scan_in[26] ( PIN scan_in[26] ) ( chain26_flop SI ) ;
- chain26_out ( chain26_flop QN ) ( PIN scan_out[26] ) ;
- scan_in[27] ( PIN scan_in[27] ) ( chain27_flop SI ) ;
- chain27_out ( chain27_flop QN ) ( PIN scan_out[27] ) ;
- scan_in[28] ( PIN scan_in[28] ) ( chain28_flop SI ) ;
- chain28_out ( chain28_flop QN ) ( PIN scan_out[28] ) ;
- scan_in[29] ( PIN scan_in[29] ) ( chain29_flop SI ) ;
- chain29_out ( chain29_flop QN ) ( PIN scan_out[29] ) ;
- scan_in[30] ( PIN scan_in[30] ) ( chain30_flop SI ) ;
- chain30_out ( chain30_flop QN ) ( PIN scan_out[30] ) ;
- scan_in[31] ( PIN scan_in[31] ) ( chain31_flop SI ) ;
- chain31_out ( chain31_flop QN ) ( PIN scan_out[31] ) ;
- enq_data[0] ( PIN enq_data[0] ) ( enq_buffer A ) ;
- enq_buffered ( enq_buffer Y ) ( enq_register D ) ;
- ready_state ( ready_register QN ) ( ready_inverter A ) ;
- deq_req_ready[6] ( ready_inverter Y ) ( PIN deq_req_ready[6] ) ;
END NETS
END DESIGN
