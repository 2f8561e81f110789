# Libraries at the slow and fast corners, for the stages from the clock tree on

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}

# Each corner reads a standard-cell library first, so times stay in ps and capacitances in fF.
# The SRAM views are typical only and serve both corners, with the SDC's derates.
define_corners slow fast
foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}

# The clock trunks run on M5 to M7, where the wire setting of the tree holds.
set routing_layers M2-M7
set clock_layers M5-M7
