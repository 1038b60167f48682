# ============================================================================
# h2r_span.lef : tiny span outline for the flat utilization bad case
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO h2r_span
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN h2r_span 0 0 ;
  SIZE 150 BY 340 ;
END h2r_span

END LIBRARY
