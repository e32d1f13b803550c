# Trial 1's arrangement with more of Metal3 given to the global router (adjustment 0.4 for A's 0.5),
# since its overflow was mostly horizontal.
source flow/trials/c1_diagonal.tcl
set route_adjustments {Metal2 0.65 Metal3 0.4 Metal4 0.15 Metal5 0.15}
