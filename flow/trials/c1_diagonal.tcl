# C floorplan trial 1: five macros a row, A's order kept as far as it goes. The hit stores flank the hit
# pins west of the middle; the cluster pins lie east of the middle, so the openings stand diagonally.
# Ties and clock tree as A's.
set north_row {bank0 hits0 opening hits1 bank1 bank2}
set south_row {bank3 bank4 bank5 opening bank6 bank7}
unset -nocomplain tie_group_size
set clock_balance_passes 2
