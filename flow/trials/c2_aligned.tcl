# C floorplan trial 2: the south row's opening moved under the north row's, so that hit pins, hit stores,
# peak finder, refit and cluster pins share one column across the die. West wing: bank0, bank3, bank4;
# east wing: bank1, bank2, bank5, bank6, bank7.
set south_row {bank3 bank4 opening bank5 bank6 bank7}
