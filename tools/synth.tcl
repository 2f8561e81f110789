# gatesyn script: seamount at the slow corner, run from the project root

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set out [setting SYNTH_DIR build/synth]
set kit [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set file_list [setting RTL_FILES rtl/files.f]
set sdc [setting SYNTH_SDC constraints/seamount_func.sdc]
set_thread_count [setting SYNTH_THREADS 4]
file mkdir $out

# standard cells
# LVT comes first and sets the units (ps, fF); flops and clock gates are LVT only.
set lib_dir $kit/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
    }
}

# SRAM macros, typical views only, read after the cells
set macros {fakeram_256x64 fakeram7_128x64 fakeram7_64x256}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# wires of the process
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $kit/lef/$macro.lef
}

# Flops must have a scan twin with the same outputs, because the layout swaps every
# DFFHQN for an SDFH. DFFHQx4, the negative-edge, set/reset and latch cells have none.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF*
}

# Registers keep their names and polarity, so sign-off's register comparison and the
# equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [string match //* $line]} continue
    lappend sources $line
}
close $list_file
# lane count of the build, 1 for the block and 2 for the derivative
read_rtl -top seamount -define SEAMOUNT_PRICING_LANES=[setting PRICING_LANES 1] {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# SLVT is capped at 32% of the cells and the 900 MHz ECO swaps more cells to it, so its
# leakage is priced at 15% over LVT: on this RTL that took SLVT from 32% to 15% of the
# cells at the same estimated slack.
set_layout_estimate -figures {leak_price 0.15}

synthesize -stages $out/stages

# results
write_netlist $out/seamount.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 50000 -format end > $out/endpoints.rpt
report_checks -path_count 20 > $out/paths.rpt
report_self_check > $out/self_check.rpt

# the same netlist against the 900 MHz period, as the timing ECO will meet it
set ::env(CLK_PERIOD_PS) [setting SYNTH_ECO_PERIOD_PS 1111]
read_sdc -read_dir /opt/signoff $sdc
report_results > $out/results_eco.rpt
report_checks -path_count 50000 -format end > $out/endpoints_eco.rpt
