# Picture of the routing demand after global routing, as OpenROAD's wire-density estimate (RUDY)

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_IN)

save_image -width 1600 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(FLOW_OUT)
