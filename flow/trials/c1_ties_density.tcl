# Trial 1 with shared ties and a placement density of 0.82, above the placer's least feasible 0.78,
# with routability-driven placement, to let the placer make room where routes crowd.
source flow/trials/c1_ties.tcl
set place_density 0.82
set place_routability 1
