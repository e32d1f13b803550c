# Trial 1 with shared ties and TopMetal1 straps at twice A's pitch, to test whether the overflow follows
# the straps' via stacks to the rails.
source flow/trials/c1_ties.tcl
set strap_pitch 100.8
