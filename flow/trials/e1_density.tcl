# E on A's floorplan with the placement density just above the placer's least feasible (0.69).
set place_density 0.70
