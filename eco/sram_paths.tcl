# Worst SRAM paths by class in one mode at one corner, with or without the SRAM corner model,
# for the record of what the model moved

source [file join [file dirname [info script]] .. flow corner_session.tcl]
if {$::env(ECO_SPEF) ne ""} {
    read_spef $::env(ECO_SPEF)
} else {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
read_sdc constraints/seamount_$::env(ECO_MODE).sdc
if {$::env(ECO_SRAM_MODEL)} {
    read_sdc constraints/seamount_sram.sdc
}

set check [expr {$::env(SIGNOFF_ROLE) eq "fast" ? "min" : "max"}]
set report [open $::env(FLOW_OUT) w]
puts $report "corner $::env(SIGNOFF_CORNER) check $check sram_model $::env(ECO_SRAM_MODEL)"

proc macro_pins {pattern direction} {
    set pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name=~fakeram*"] {
        if {[string match $pattern [get_full_name $cell]]} {
            foreach pin [get_pins -of_objects $cell -filter "direction==$direction"] {
                if {[get_property $pin lib_pin_name] ne "clk"} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}

# classes: reads leave through the macro outputs, address and write data enter at its inputs
set classes {
    bank_read      u_ladder.* output
    trigger_read   u_ingress.* output
    definition_read u_def.* output
    book_read      u_book.* output
    bank_input     u_ladder.* input
    trigger_input  u_ingress.* input
    definition_input u_def.* input
    book_input     u_book.* input
}
foreach {name pattern direction} $classes {
    set pins [macro_pins $pattern $direction]
    if {[llength $pins] == 0} {
        puts $report [format "%-18s no pins" $name]
        continue
    }
    set way [expr {$direction eq "output" ? "-through" : "-to"}]
    set paths [find_timing_paths -path_delay $check $way $pins -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts $report [format "%-18s %5d pins, no path" $name [llength $pins]]
        continue
    }
    set path [lindex $paths 0]
    puts $report [format "%-18s %5d pins, worst %8.2f ps  %s -> %s" $name [llength $pins] [get_property $path slack] \
                      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
puts [read [open $::env(FLOW_OUT)]]

# one full path of each named class, with the macro's arc visible
foreach {name pattern direction} {bank_read u_ladder.* output bank_input u_ladder.* input} {
    set way [expr {$direction eq "output" ? "-through" : "-to"}]
    puts "path $name"
    report_checks -path_delay $check $way [macro_pins $pattern $direction] -fields {slew cap} -digits 2
}
