# Picture of the placed design: macros, cells and pins, with the supply nets left out

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_IN)

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_OUT)
