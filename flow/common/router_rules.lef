# Rules of the kit's design rule manual that its technology LEF leaves out,
# given to the router and its checker on top of that LEF.
#
# V1.S.2: two V1 cuts that meet corner to corner, each under an M2 line end,
# stand at least 23 nm apart. The technology LEF gives V1 only its 18 nm
# spacing, and the top's router once placed two V1 cuts of one clock net
# 20.1 nm apart corner to corner at a register's CLK pin, which the
# sign-off deck failed. The table keeps 18 nm where two cuts overlap in x or
# y (a parallel run above 0) and asks 23 nm where they do not.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

LAYER V1
  TYPE CUT ;
  PROPERTY LEF58_CUTCLASS "
    CUTCLASS VA WIDTH 0.018 ;
  " ;
  PROPERTY LEF58_SPACINGTABLE "
    SPACINGTABLE PRL 0.0
    CUTCLASS VA
    VA 0.023 0.018 ;
  " ;
END V1

END LIBRARY
