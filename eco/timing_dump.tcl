# Worst setup paths at SS and hold slack at FF of their cells, for the ECO change chooser

source [file join [file dirname [info script]] .. flow corners.tcl]
read_db $::env(ECO_IN)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow rc.tcl]

# One extraction serves both corners, as ASAP7 has one set of rules. The wires come before the
# constraints, so that the port budgets count from the clock arrivals on them.
if {$::env(ECO_SPEF) ne ""} {
    read_spef -corner slow $::env(ECO_SPEF)
    read_spef -corner fast $::env(ECO_SPEF)
} else {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
set mode $::env(ECO_DUMP_MODE)
read_sdc constraints/seamount_$mode.sdc
# no single corner here, so the SRAM model takes the slow factors late and the fast ones early
read_sdc constraints/seamount_sram.sdc

set dump [open $::env(ECO_OUT) w]
puts $dump "mode $mode"
puts $dump "period [get_property [get_clocks clk] period]"
puts $dump [format "setup %.2f %.1f" [worst_slack -max] [total_negative_slack -max]]
puts $dump [format "hold %.2f %.1f" [worst_slack -min] [total_negative_slack -min]]

# setup paths, worst path to each endpoint within the window
set window $::env(ECO_SETUP_WINDOW)
set instances [dict create]
if {$mode eq "func"} {
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $window -sort_by_slack] {
        puts $dump [format "path %.2f %s %s" [get_property $path_end slack] \
                        [get_full_name [get_property $path_end startpoint]] \
                        [get_full_name [get_property $path_end endpoint]]]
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
            set name [get_full_name $instance]
            if {[get_property $pin direction] eq "output" && $previous_pin ne ""
                    && [get_full_name [get_property $previous_pin instance]] eq $name} {
                puts $dump [format "stage %s %s %s %.2f %.2f" $name [get_property $instance ref_name] \
                                [lindex [split [get_full_name $pin] /] end] $previous_arrival $arrival]
                dict set instances $name 1
            }
            set previous_pin $pin
            set previous_arrival $arrival
        }
    }
}

# Hold slack at FF through each cell of those paths, or of the cells that a list names.
if {$::env(ECO_CELLS) ne ""} {
    set cells [split [string trim [read [open $::env(ECO_CELLS)]]] "\n"]
} else {
    set cells [dict keys $instances]
}
foreach name $cells {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    puts $dump [format "cell_hold %s %.2f" $name $worst]
}
close $dump
puts "dump written: [llength $cells] cells"
