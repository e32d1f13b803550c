# E on A's floorplan with the SRAMs' tied pins sharing a tie cell between eight neighbours, as C does,
# to take cells off the pin edge of hits1 where the first global route crowds, and a density just
# above the placer's least feasible.
set tie_group_size 8
set place_density 0.70
