# Hold at the SRAM inputs in one mode at one corner, and the derate that the timer puts on
# the hold check: the worst input path is timed as read, then with each side's cell_check
# derate raised alone

source [file join [file dirname [info script]] .. flow corner_session.tcl]
if {$::env(ECO_SPEF) ne ""} {
    read_spef $::env(ECO_SPEF)
} else {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
read_sdc constraints/seamount_$::env(ECO_MODE).sdc
read_sdc constraints/seamount_sram.sdc

set report [open $::env(FLOW_OUT) w]
puts $report "corner $::env(SIGNOFF_CORNER) mode $::env(ECO_MODE) role $::env(SIGNOFF_ROLE)"

set sram_cells [get_cells -hierarchical -filter "ref_name=~fakeram*"]
set inputs {}
foreach cell $sram_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs $pin
        }
    }
}

# worst hold slack of each macro's inputs, and the number under 10, 15 and 20 ps
set counts {10 0 15 0 20 0}
set worst_pin ""
set worst_slack 1e9
foreach cell $sram_cells {
    set cell_worst 1e9
    set cell_pin ""
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] eq "clk"} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack > 1e6} {
            continue
        }
        foreach {limit count} $counts {
            if {$slack < $limit} {
                dict incr counts $limit
            }
        }
        if {$slack < $cell_worst} {
            set cell_worst $slack
            set cell_pin $pin
        }
    }
    puts $report [format "macro %-40s %-16s worst hold %7.2f ps at %s" [get_full_name $cell] \
                      [get_property $cell ref_name] $cell_worst [get_full_name $cell_pin]]
    if {$cell_worst < $worst_slack} {
        set worst_slack $cell_worst
        set worst_pin $cell_pin
    }
}
puts $report [format "inputs %d, under 10 ps %d, under 15 ps %d, under 20 ps %d" [llength $inputs] \
                  [dict get $counts 10] [dict get $counts 15] [dict get $counts 20]]
puts $report [format "worst %.2f ps at %s" $worst_slack [get_full_name $worst_pin]]

# The hold check's derate: the same path with the early, then the late cell_check derate at 1.5.
proc hold_required {pin} {
    set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
    return [list [get_property $path slack] [get_property $path required]]
}
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x256}]
lassign [hold_required $worst_pin] slack required
puts $report [format "as read: slack %.2f ps required %.2f ps" $slack $required]
set_timing_derate -early -cell_check 1.5 $macro_cells
lassign [hold_required $worst_pin] slack required
puts $report [format "early cell_check 1.5: slack %.2f ps required %.2f ps" $slack $required]
read_sdc constraints/seamount_sram.sdc
set_timing_derate -late -cell_check 1.5 $macro_cells
lassign [hold_required $worst_pin] slack required
puts $report [format "late cell_check 1.5: slack %.2f ps required %.2f ps" $slack $required]
read_sdc constraints/seamount_sram.sdc
close $report
puts [read [open $::env(FLOW_OUT)]]

report_checks -path_delay min -to $worst_pin -format full_clock_expanded -fields {slew cap} -digits 2
