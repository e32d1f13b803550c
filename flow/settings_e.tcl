# E STEPPING
# Six lines a frame with the distance cut and saturation flag in the RTL, laid out as a drop-in for A:
# A's die, pins, macro rows, grid and feed points. Read after A's settings; only what differs from A
# stands here. The reasons are in the specification (E stepping).

# OUTLINE
# A's die, sized at RTL freeze from A's scan-replaced cell area at 52% starting utilization. E's own
# cells start at about 60% of that core less the macros.
set outline_cell_area 506394.0
set outline_die {2736.96 684.18}

# PLACEMENT
# E's cells start at about 61% of A's logic area, above A's density of 0.60, so the target keeps A's
# margin of about eight points over the starting utilization.
set place_density 0.68

# FINAL CHECKS
# The cut is part of E's RTL and sign-off times it with every other path, so no slack is kept at the
# accumulate enable for a later metal change.
set accumulate_margin {}
