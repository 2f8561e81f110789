# Paths for the speed grade's chooser, one mode at one corner. At SS: the worst setup path to
# each endpoint under the window and the next ones, with its launch register and every cell's delay. At FF: the
# hold slack at each listed cell, and the worst hold path through it where that is near the floor.

source [file join [file dirname [info script]] .. flow corner_session.tcl]
if {$::env(ECO_SPEF) ne ""} {
    read_spef $::env(ECO_SPEF)
} else {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
set mode $::env(ECO_MODE)
read_sdc constraints/seamount_$mode.sdc
read_sdc constraints/seamount_sram.sdc

set check $::env(ECO_CHECK)
set dump [open $::env(ECO_OUT) w]
puts $dump "mode $mode"
puts $dump "corner $::env(SIGNOFF_CORNER)"
puts $dump "period [get_property [get_clocks clk] period]"
puts $dump [format "worst %s %.2f %.1f" $check [worst_slack -$check] [total_negative_slack -$check]]

# cells of a path with the delay of each, the launch register first
proc path_cells {path_end} {
    set cells {}
    set start [get_property $path_end startpoint]
    if {![get_property $start is_port]} {
        set launch [get_property $start instance]
        if {[regexp {^(SDF|DFF|DHL|DLL)} [get_property $launch ref_name]]} {
            lappend cells [list launch [get_full_name $launch] [get_property $launch ref_name] 0]
        }
    }
    set previous_pin ""
    set previous_arrival 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin is_port]} {
            set previous_pin ""
            continue
        }
        set instance [get_property $pin instance]
        if {[get_property $pin direction] eq "output" && $previous_pin ne ""
                && [get_full_name [get_property $previous_pin instance]] eq [get_full_name $instance]} {
            lappend cells [list stage [get_full_name $instance] [get_property $instance ref_name] \
                               [format %.2f [expr {$arrival - $previous_arrival}]]]
        }
        set previous_pin $pin
        set previous_arrival $arrival
    }
    return $cells
}

if {$check eq "max"} {
    set count 0
    # Several paths to each endpoint, so that a swap on the worst one does not leave the next
    # one as slow as it was.
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
                          -endpoint_path_count $::env(ECO_PATHS_PER_END) -unique_paths_to_endpoint \
                          -slack_max $::env(ECO_WINDOW) -sort_by_slack] {
        puts $dump [format "path %.2f %s %s" [get_property $path_end slack] \
                        [get_full_name [get_property $path_end startpoint]] \
                        [get_full_name [get_property $path_end endpoint]]]
        foreach cell [path_cells $path_end] {
            puts $dump [join $cell " "]
        }
        incr count
    }
    puts "grade dump: $count setup paths under $::env(ECO_WINDOW) ps"
} else {
    set names [split [string trim [read [open $::env(ECO_CELLS)]]] "\n"]
    set traced 0
    foreach name $names {
        set cell [get_cells $name]
        set worst 1e9
        set worst_pin ""
        foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
                set worst_pin $pin
            }
        }
        puts $dump [format "cell_hold %s %.2f" $name $worst]
        if {$worst_pin eq "" || $worst >= $::env(ECO_WINDOW)} {
            continue
        }
        set path_end [lindex [find_timing_paths -path_delay min -through $worst_pin -group_path_count 1] 0]
        puts $dump [format "hold_path %s %.2f %s" $name [get_property $path_end slack] \
                        [get_full_name [get_property $path_end endpoint]]]
        foreach item [path_cells $path_end] {
            puts $dump [join $item " "]
        }
        incr traced
    }
    puts "grade dump: [llength $names] cells, $traced hold paths under $::env(ECO_WINDOW) ps"
}
close $dump
