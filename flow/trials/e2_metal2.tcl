# Shared ties with more of Metal2 to the global router, which carries most of the first trials'
# overflow.
source flow/trials/e1_ties.tcl
set route_adjustments {Metal2 0.55 Metal3 0.5 Metal4 0.15 Metal5 0.15}
