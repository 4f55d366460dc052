VERSION 5.8 ;
MACRO INVx1_ASAP7_75t_R
  SIZE 1 BY 1 ;
END INVx1_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_L
  SIZE 1 BY 1 ;
END INVx1_ASAP7_75t_L
MACRO INVx1_ASAP7_75t_SL
  SIZE 1 BY 1 ;
END INVx1_ASAP7_75t_SL
MACRO FILLERxp5_ASAP7_75t_R
  SIZE 1 BY 1 ;
END FILLERxp5_ASAP7_75t_R
MACRO qm_slice
  SIZE 16 BY 10 ;
END qm_slice
END LIBRARY
