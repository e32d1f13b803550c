# C floorplan trial 2: trial 1 with the south opening moved under the north one (830 to 1,330 um), so
# that hit pins, hit stores, peak finder, refit and cluster pins share one column west of the middle.
set north_row {bank0 hits0 opening hits1 bank1 bank2}
set south_row {bank3 bank4 opening bank5 bank6 bank7}
unset -nocomplain tie_group_size
set clock_balance_passes 2
