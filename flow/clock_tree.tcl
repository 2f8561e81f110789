# Clock trees of clk and host_clk, then timing repair with propagated clocks

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]

estimate_parasitics -placement
puts "placed: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# SRAM clock pins off the net
# The tree builder gives macros a branch of their own and clocks them ahead of the flops, which
# costs thousands of hold buffers on the read data. We take their clock pins off clk and give
# each a leaf buffer of its own afterwards, fed where the nearest register leaf is fed.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm clk]
        lappend sram_pins [list $pin [[$pin getNet] getName]]
        $pin disconnect
    }
}

# double width and spacing on the upper layers
create_ndr -name clock_double -width {M5:M7 *2} -spacing {M5:M7 *2}

# The tree uses LVT buffers alone and bounds skew with room left for routing and the fast
# corner. It spends none of it on data paths.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew $::env(FLOW_CTS_MAX_SKEW) -max_slew 50 -apply_ndr none

# A settings file can give the root buffer of clk a larger cell after the tree is balanced.
# Every sink lies behind the root, so this moves the whole tree earlier and leaves its skew.
if {$::env(FLOW_CTS_ROOT_CELL) ne ""} {
    set root ""
    foreach pin [[[$block findBTerm clk] getNet] getITerms] {
        if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
            lappend root [$pin getInst]
        }
    }
    if {[llength $root] != 1} {
        error "clk port drives [llength $root] buffers, not one root"
    }
    puts "root buffer [$root getName]: [[$root getMaster] getName] to $::env(FLOW_CTS_ROOT_CELL)"
    $root swapMaster [[ord::get_db] findMaster $::env(FLOW_CTS_ROOT_CELL)]
}

# leaf nets of the register tree, clock gates left out
proc clock_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[string match *DF* $master]} {
                incr registers
            }
        }
        if {$registers} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend leaves [list $net {*}[$driver getAvgXY]]
            }
        }
    }
    return $leaves
}

# SRAM leaf buffers
foreach entry $sram_pins {
    lassign $entry pin root_name
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach leaf [clock_leaves [$block findNet $root_name]] {
        lassign $leaf net found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set sram [$pin getInst]
    set name "clkbuf_sram_[string map {. _} [$sram getName]]"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_$name"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts "[$sram getName] clk from [$parent getName], beside leaf [$leaf_buffer getName] [expr {$best_distance / 1000.0}] um away"
}

source [file join [file dirname [info script]] scan_reorder.tcl]

# non-default rule on every clock net
assign_ndr -ndr clock_double -all_clocks

# timing with the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold
puts "tree: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
report_tns

# setup, then hold with a margin for the wires to come
# The tree is left as it is built, so the last steps of setup repair, which retune it, are skipped.
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_skew -hold
puts "repaired: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
report_tns
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(FLOW_OUT)
