VERSION 5.8 ;
MACRO qm_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 138.000 BY 86.400 ;
END qm_slice
END LIBRARY
