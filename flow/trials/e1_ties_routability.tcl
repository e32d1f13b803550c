# Shared ties with routability-driven placement and room for the placer to swell cells where routes
# crowd.
source flow/trials/e1_ties.tcl
set place_density 0.74
set place_routability 1
