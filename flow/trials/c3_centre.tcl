set north_row {bank0 hits0 hits1 opening bank1 bank2}
set south_row {bank3 bank4 bank5 opening bank6 bank7}
