# E STEPPING
# Six lines a frame with the distance cut and saturation flag in the RTL, laid out as a drop-in for A:
# A's die, pins, macro rows, grid and feed points. Read after A's settings; only what differs from A
# stands here. The reasons are in the specification (E stepping).

# OUTLINE
# A's die, sized at RTL freeze from A's scan-replaced cell area at 52% starting utilization. E's own
# cells start at about 60% of that core less the macros.
set outline_cell_area 506394.0
set outline_die {2736.96 684.18}

# PINS
# A's pins exactly, from a table taken from A's released layout.
set pin_table flow/pins_a.txt

# SHARED TIES
# The SRAMs' tied pins share a tie cell between eight neighbours, as in C, which takes about 1,000 cells
# off the SRAM pin edges (floorplan trial e1_ties).
set tie_group_size 8

# PLACEMENT
# The placer's least feasible density is 0.69 with E's cells on A's core, above A's 0.60, so the target
# sits just over it. The mouth of the north opening, where routes leave the opening for the channel,
# is kept free of cells in global placement: without it the first global route overflows there by 4 to
# 7 tracks (trials e1_ties, e1_density, e2_mouth).
set place_density 0.70
set place_soft_blockages {{1290.0 440.0 1467.0 500.0}}

# FINAL CHECKS
# The cut is part of E's RTL and sign-off times it with every other path, so no slack is kept at the
# accumulate enable for a later metal change.
set accumulate_margin {}
