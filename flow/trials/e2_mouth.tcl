# Shared ties, with the mouth of the north opening into the channel kept free of cells in global
# placement, where the first trials overflow as routes leave the opening for the channel.
source flow/trials/e1_ties.tcl
set place_soft_blockages {{1290.0 440.0 1467.0 500.0}}
