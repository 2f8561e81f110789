# Hand-off views of the routed block that no corner changes: abstract LEF and netlist

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_IN)

set out_dir [file dirname $::env(FLOW_OUT)]
write_abstract_lef -bloat_occupied_layers $out_dir/seamount.lef
# Taps and fill have no function and no simulation model, so the netlist leaves them out.
# They are removed from this session's copy only, after the abstract is written.
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
        odb::dbInst_destroy $inst
        incr physical
    }
}
puts "left out of the netlist: $physical taps and fill cells"
write_verilog $::env(FLOW_OUT)
