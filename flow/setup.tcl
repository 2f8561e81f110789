# Libraries, wire values and cell choices shared by every layout stage

set kit $::env(PLATFORM_DIR)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}

# standard cells first, so that times stay in ps and capacitances in fF
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}

# Repair may size the scan flops but never adds a flop, latch or clock gate, and the
# fractional-drive cells stay out as in synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}

set routing_layers M2-M7
