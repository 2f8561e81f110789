# Floorplan: outline, rows, tracks, macros, taps, power grid, pins and scan flops

source [file join [file dirname [info script]] setup.tcl]
read_verilog $::env(FLOW_NETLIST)
link_design seamount
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]

# outline from the floorplan plan
source $::env(FLOW_PLAN)
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

# macros
foreach place $macro_places {
    lassign $place name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set macro [[ord::get_db_block] findInst $name]
    $macro setPlacementStatus FIRM

    # The halo is a placement blockage, so that global placement keeps cells out of it too.
    set box [$macro getBBox]
    lassign $core_area core_x0 core_y0 core_x1 core_y1
    create_blockage -region [list \
        [expr {max($core_x0, [$box xMin] / 1000.0 - $macro_halo)}] [expr {max($core_y0, [$box yMin] / 1000.0 - $macro_halo)}] \
        [expr {min($core_x1, [$box xMax] / 1000.0 + $macro_halo)}] [expr {min($core_y1, [$box yMax] / 1000.0 + $macro_halo)}]]
}

# Rows are cut a halo away from the macros, and each row piece gets a tap at each end
# and every 25 um, so no cell is more than 30 um from one.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join [file dirname [info script]] power_grid.tcl]

# pins: each interface on its own stretch of edge, on M4 across the sides and M5 along them
foreach group $pin_groups {
    lassign $group edge low high ports
    set_io_pin_constraint -pin_names $ports -region $edge:$low-$high
}

# A settings file can keep each group's pins in the order of another layout.
if {$::env(FLOW_PIN_ORDER) ne ""} {
    source $::env(FLOW_PIN_ORDER)
    foreach group $pin_order {
        lassign $group edge ports
        set_io_pin_constraint -group -order -pin_names $ports
    }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

source [file join [file dirname [info script]] scan_swap.tcl]

report_design_area
write_db $::env(FLOW_OUT)
