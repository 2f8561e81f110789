# Hand-off views of the routed block that no corner changes: abstract LEF and netlist

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_IN)

set out_dir [file dirname $::env(FLOW_OUT)]
write_abstract_lef -bloat_occupied_layers $out_dir/seamount.lef

# physical-only cells
# Taps, fill and decaps have no function and no simulation model, so the netlist leaves them
# out. They are removed from this session's copy only, after the abstract is written.
set left_out [dict create CORE_WELLTAP 0 CORE_SPACER 0]
foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {[dict exists $left_out $type]} {
        dict incr left_out $type
        odb::dbInst_destroy $inst
    }
}
set note [format "physical-only cells left out: %d taps (CORE WELLTAP), %d fill and decaps (CORE SPACER)" \
    [dict get $left_out CORE_WELLTAP] [dict get $left_out CORE_SPACER]]
puts $note

set netlist_tmp $::env(FLOW_OUT).tmp
write_verilog $netlist_tmp
set from [open $netlist_tmp r]
set to [open $::env(FLOW_OUT) w]
puts $to "// seamount routed netlist, $note"
fcopy $from $to
close $from
close $to
file delete $netlist_tmp
