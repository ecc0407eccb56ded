# -----------------------------------------------------------------------------
# engine_outline.lef
# Engine outline without pins
# -----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO warp_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 228.096 BY 113.940 ;
END warp_engine

END LIBRARY
