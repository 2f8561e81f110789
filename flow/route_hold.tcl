# Hold repair on the routed layout, timed on extracted wires, then incremental routing and fill

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]

proc timing_summary {label} {
    puts "$label: setup [format %.1f [worst_slack -max]] ps, tns [format %.0f [total_negative_slack -max]] ps,\
          hold [format %.1f [worst_slack -min]] ps, tns [format %.0f [total_negative_slack -min]] ps"
}

# extracted wires, as the routed stage timed them
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX_RULES)
timing_summary "routed"
report_checks -path_delay min -corner fast -group_path_count 5 -format end

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Hold repair alone: the clock tree, the flops and every placed cell stay where they are, and
# new buffers go into the room that the fill cells held.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(FLOW_ROUTE_HOLD_MARGIN) -skip_cell_moves

# new cells are legalized with every other cell locked
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $inst
    } else {
        if {[dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
puts "hold repair: [llength $added] cells added, [llength $resized] resized"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the nets whose pins were added or changed, clock nets left alone
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_DIR)/reports/route_hold_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer M7 -verbose 1

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_wiring
detailed_route -check_only -output_drc $::env(FLOW_DIR)/reports/route_hold_drc_filled.rpt

# the extractor drops the router's patches, so the database is written first
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def

# new cells by name, for the hold cell report
set cells [open $::env(FLOW_DIR)/reports/route_hold_cells.txt w]
foreach inst $added {
    puts $cells "[$inst getName] [[$inst getMaster] getName]"
}
close $cells

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX_RULES)
timing_summary "hold repaired, clk $::env(CLK_PERIOD_PS) ps"
source [file join [file dirname [info script]] timing_report.tcl]
timing_by_unit $::env(FLOW_DIR)/reports/route_hold_timing_$::env(CLK_PERIOD_PS).txt "extracted wires"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_clock_skew
report_clock_skew -hold

set ::env(CLK_PERIOD_PS) 1111
read_sdc $::env(FLOW_SDC)
timing_summary "hold repaired, clk 1111 ps"
timing_by_unit $::env(FLOW_DIR)/reports/route_hold_timing_1111.txt "extracted wires"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
