source flow/settings.tcl

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# THE CHANGE
# The nets that the change rewired, listed one a line in PICTURE_NETS, are drawn over the cells with all
# other wires hidden; the accumulate enable, the d_min and cut registers are marked. The area is given in
# microns as {x0 y0 x1 y1}. Selection needs the viewer, so the script runs in it, off screen.
set listing [open $::env(PICTURE_NETS)]
foreach name [split [string trim [read $listing]] \n] {
    select -type Net -name $name -highlight 0
}
close $listing
select -type Inst -name "u_refit.accumulate_q*" -highlight 1
select -type Inst -name "u_refit.d_min_q*" -highlight 2
select -type Inst -name "u_refit.cut_q*" -highlight 3
save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(PICTURE_PNG)
exit
