# Picture of the placed design: cells, macros, M4 pins and the M7 supply straps

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_IN)

set hidden {}
foreach layer {M1 M2 M3 M5 M6} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$hidden $::env(FLOW_OUT)
