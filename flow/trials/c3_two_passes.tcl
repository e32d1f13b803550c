# C's chosen floorplan (trial 3: both openings in one central column, shared ties) with A's two passes
# of root balancing in the clock tree.
set clock_balance_passes 2
