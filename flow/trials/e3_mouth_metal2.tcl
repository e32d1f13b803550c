# The second trial's blockage with more of Metal2 to the global router.
source flow/trials/e2_mouth.tcl
set route_adjustments {Metal2 0.55 Metal3 0.5 Metal4 0.15 Metal5 0.15}
