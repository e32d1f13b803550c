# The second trial's blockage reaching 60 um further down, where its overflow moved.
source flow/trials/e1_ties.tcl
set place_soft_blockages {{1290.0 380.0 1467.0 500.0}}
