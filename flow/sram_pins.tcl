# Slews and loads at the SRAM pins of a routed layout at one corner, on extracted wires:
# the operating point at which flow/sram_factors.py reads the kit's cells

source [file join [file dirname [info script]] corner_session.tcl]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(FLOW_SDC)

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc net_load {pin} {
    set net [get_nets -of_objects $pin]
    set total 0.0
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name $net]
    foreach line [split [sta::redirect_string_end] "\n"] {
        if {[regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $line -> low high]} {
            set total $high
        }
    }
    return $total
}

set clock_slews {}
set output_slews {}
set output_loads {}
set input_slews {}
set srams [get_cells -filter "ref_name=~fakeram*"]
foreach sram $srams {
    foreach pin [get_pins -of_objects $sram] {
        set name [get_property $pin lib_pin_name]
        set slew [get_property $pin slew_max]
        if {$name eq "clk"} {
            lappend clock_slews $slew
        } elseif {[get_property $pin direction] eq "output"} {
            lappend output_slews $slew
            lappend output_loads [net_load $pin]
        } else {
            lappend input_slews $slew
        }
    }
}

set report [open $::env(FLOW_OUT) w]
puts $report "srams [llength $srams]"
puts $report [format "clock_pin_slew_ps %.1f count %d" [median $clock_slews] [llength $clock_slews]]
puts $report [format "output_load_ff %.2f count %d" [median $output_loads] [llength $output_loads]]
puts $report [format "output_slew_ps %.1f" [median $output_slews]]
puts $report [format "input_pin_slew_ps %.1f count %d" [median $input_slews] [llength $input_slews]]
close $report
puts [read [open $::env(FLOW_OUT)]]
