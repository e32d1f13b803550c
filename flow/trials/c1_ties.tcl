# Trial 1's arrangement with the SRAMs' tied pins sharing a tie cell between eight neighbours.
source flow/trials/c1_diagonal.tcl
set tie_group_size 8
