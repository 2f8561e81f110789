# Scan flops in place of the plain ones
#
# Every DFFHQNxN becomes the SDFHxN of the same flavour, with its scan enable on scan_en.
# The scan inputs stay open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_(\w+)$} $master_name -> drive flavour]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_$flavour]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin for $master_name"
    }

    # Keep the name and the nets of the functional pins.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set left [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
puts "scan swap: $swapped flops swapped, $left plain flops left"
if {$left > 0} {
    error "scan swap: $left flops have no scan twin"
}
