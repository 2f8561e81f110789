# Read-back of the hand-off views, in fresh sessions: the views as the chip level reads them,
# or the routed block's own port timing at the slow corner. check_views.py compares the two.

set views $::env(FLOW_CHECK_VIEWS)
set report [open $::env(FLOW_OUT) w]

if {$::env(FLOW_CHECK_SESSION) eq "views"} {
    # abstract
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    read_lef $views/seamount.lef
    foreach mterm [[[ord::get_db] findMaster seamount] getMTerms] {
        puts $report "lef [$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]"
    }

    # timing models
    foreach corner {slow typical fast} {
        read_liberty $views/seamount_$corner.lib
        foreach pin [get_lib_pins seamount_$corner/seamount/*] {
            puts $report "liberty $corner [get_name $pin] [get_property $pin direction]"
        }
    }

    # netlist, linked on the slow standard cells
    foreach lib $::env(FLOW_LIBS) {
        read_liberty $lib
    }
    read_verilog $views/seamount.v
    link_design seamount
    foreach port [get_ports *] {
        puts $report "netlist [get_full_name $port] [get_property $port direction]"
    }
    set physical 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
            incr physical
        }
    }
    puts $report "netlist_physical $physical"

    # Each mode's SDC must read on the netlist. The second adds to the first, which is
    # harmless here because nothing is timed.
    foreach mode {func shift} {
        read_sdc $views/seamount_$mode.sdc
        puts $report "sdc $mode [llength [all_clocks]] clocks"
    }
    close $report
    exit
}

# routed block on the hand-off SPEF, constrained as the models were written
source [file join [file dirname [info script]] corner_session.tcl]
read_spef $views/seamount_slow.spef
set ::timing_model_view 1
read_sdc $::env(FLOW_SDC)
read_sdc [file join [file dirname [info script]] .. constraints seamount_sram.sdc]

# A timing model carries no path exceptions, so the bound on the reset inputs is taken back
# and they are timed against their clock like any other input.
foreach port [all_inputs] {
    unset_path_exceptions -setup -from $port
}

proc ps {seconds} {
    format %.2f [sta::time_sta_ui $seconds]
}

foreach port [get_ports *] {
    puts $report "port [get_full_name $port] [get_property $port direction]"
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        puts $report "clock [get_name $clock] [get_full_name $source] [ps [$clock period]]"
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [all_inputs] {
    puts $report "slew [get_full_name $port] [get_property $port slew_max]"
}
foreach port [all_outputs] {
    puts $report "load [get_full_name $port] [format %.2f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]"
}

# Setup at an input, as the model measures it: the data delay from the port less the capture
# clock's delay from its port, plus the flop's setup time. Uncertainty is left to the chip level.
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    set timed 0
    foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1] {
            set name [get_full_name $port]
            if {![$path_end is_check]} {
                puts $report "unchecked $name [get_full_name [$path_end pin]]"
                continue
            }
            set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
            set setup [expr {$data - [$path_end target_clk_delay] + [$path_end margin]}]
            puts $report "setup $name [get_name [$path_end target_clk]] $edge [ps $setup]"
            incr timed
        }
    }
    if {!$timed} {
        puts $report "untimed [get_full_name $port]"
    }
}

# Clock-to-output from the launching edge at the clock port, latest and earliest.
# The model's delay arcs leave out the block's derates, which the chip level puts on them
# with its own, so each is measured with the derates and again without.
proc clock_to_output {} {
    set found {}
    set notes {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set timed 0
        foreach edge {rise fall} {
            foreach min_max {max min} {
                foreach path_end [find_timing_paths -${edge}_to $port -path_delay $min_max -group_path_count 1] {
                    set clock [$path_end target_clk]
                    if {![$path_end is_output_delay] || [$path_end source_clk] ne $clock} {
                        lappend notes "unchecked [get_full_name [[[$path_end path] start_path] pin]] $name"
                        continue
                    }
                    set launch [$path_end target_clk_time]
                    if {$min_max eq "max"} {
                        set launch [expr {$launch - [$clock period]}]
                    }
                    dict set found "$name [get_name $clock] $edge $min_max" \
                        [ps [expr {[$path_end data_arrival_time] - $launch}]]
                    incr timed
                }
            }
        }
        if {!$timed} {
            lappend notes "untimed $name"
        }
    }
    list $found $notes
}

lassign [clock_to_output] derated notes
foreach note $notes {
    puts $report $note
}
unset_timing_derate
dict for {arc delay} [lindex [clock_to_output] 0] {
    puts $report "clock_to_output $arc $delay [dict get $derated $arc]"
}
close $report
