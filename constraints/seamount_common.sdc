# Electrical setting, resets and crossings shared by the functional and shift modes

# port drive and load
# A timing model for the chip level is written without the driver, which would otherwise
# add its delay to every arc from an input.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views exist only at the typical corner, so their delays get 10% either way and
# their setup time 10% more. The hold time stays typical here. Sign-off reads
# seamount_sram.sdc after this file, which scales it by corner and keeps it typical at FF.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival host_clk]

# resets
# rst_n and host_rst_n are asynchronous at the pins and each feeds only the first stage of its
# three-flop synchronizer. The zero input delay gives them an arrival, and the bound below times the wire.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$host 0 [get_ports host_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n host_rst_n}]
# Hold at an asynchronous input is the synchronizer's matter, not a timing check.
set_false_path -hold -from [get_ports {rst_n host_rst_n}]

# clk and host_clk crossings
# The snapshot handshake crosses through synchronizers and the snapshot data is held stable
# while the host side samples it, so each direction gets a bound in place of a check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
# Same handshake from the host side: the request level and the held spread number.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
# Hold between the two unrelated clocks has no meaning, so it is cut in both directions.
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
# Same reason, host to core.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
