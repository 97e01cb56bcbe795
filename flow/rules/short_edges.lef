# Spacing at short edges of M1, M2 and M3 that the technology LEF lacks, read
# after it by the router and its checker (tools/route_rules.tcl).
#
# The ASAP7 design rule manual, Table 3.12.1 (rules M1.S.2 to M1.S.5, which
# hold for M2 and M3 too), asks 25 nm between an edge of 36 nm or less and a
# longer edge that it faces, 27 nm between two such edges of 24 nm or more,
# and 31 nm where one of two facing short edges is under 24 nm. The
# technology LEF counts only edges under 25 nm as line ends, and asks 18 nm
# in front of them. Here an edge under 37 nm is a line end: whatever lies in
# front of it keeps 25 nm, and another line end keeps 31 nm.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

LAYER M1
  PROPERTY LEF58_SPACING
  " SPACING 0.025 ENDOFLINE 0.037 WITHIN 0.0 ENDTOEND 0.031 ; " ;
END M1

LAYER M2
  PROPERTY LEF58_SPACING
  " SPACING 0.025 ENDOFLINE 0.037 WITHIN 0.0 ENDTOEND 0.031 ; " ;
END M2

LAYER M3
  PROPERTY LEF58_SPACING
  " SPACING 0.025 ENDOFLINE 0.037 WITHIN 0.0 ENDTOEND 0.031 ; " ;
END M3

END LIBRARY
