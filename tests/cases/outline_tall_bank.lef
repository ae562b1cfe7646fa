VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dir_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 142.344 BY 190.0 ;
END dir_bank

END LIBRARY
