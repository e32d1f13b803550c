# C STEPPING
# The area-recovery respin: A's RTL, clocks, modes, port budgets, layers, grid, spares and test on a 4:1
# die of at most 1,685,000 um2. Read after A's settings; only what differs from A stands here. The
# reasons are in the specification (Floorplan, C stepping).

# OUTLINE
# The core is sized from the final cell area, not the synthesized one. The budget is A's final cell area
# of run 18 (569,823 um2) less the tie cells that C shares (see the area budget in the specification),
# rounded up; at the planned final utilization it gives the largest 4:1 die under the goal, 169 rows.
set final_cell_budget 562000.0
set final_utilization_target 0.725
set die_area_limit 1685000.0

# MACROS
# Five macros a row. The two openings stand one above the other near the middle of the die, so that the
# hit pins, the peak finder, the refit and the cluster pins share one column across the channel. Both
# hit stores stand side by side west of the hit pins, next to the refit's reads; the west wing holds
# bank0, bank3, bank4 and bank5, the east wing bank1, bank2, bank6 and bank7 (floorplan trial 3).
set north_row {bank0 hits0 hits1 opening bank1 bank2}
set south_row {bank3 bank4 bank5 opening bank6 bank7}

# PLACEMENT
# The target density must lie above the starting utilization (about 65%), with A's margin of about
# eight points over it.
set place_density 0.73

# CLOCK TREE
# With the column in the middle, the first two passes leave the refit's and the peak finder's gates
# 0.13 to 0.18 ns early (their trunk nets were full when they tried to move); a third pass evens them
# out, and the register skew falls from 0.255 to 0.177 ns.
set clock_balance_passes 3

# SHARED TIES
# The SRAMs' tied test and delay pins share a tie cell between eight neighbours, where A's repair gives
# each of its 1,374 pins a cell of its own (about 10,000 um2 at the busy pin edges).
set tie_group_size 8

# FINAL CHECKS
# C's own ceiling on final utilization, set from its global-route congestion: at 72.5% the global route
# already crowds the column's corners, so the ceiling is half a point over the planned final figure.
set final_utilization_limit 0.73
