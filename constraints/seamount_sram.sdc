# SRAM timing by corner, read after the mode's constraints

# The SRAM views are typical only. Their delays and setup times are scaled to the corner
# being timed by factors from the kit's own cells (the plan's clocking section derives them),
# with the 5% OCV included, since an instance derate replaces the global one for these cells.
# Each corner's factor goes on the side that its checks use, late at SS and early at FF, and
# the other side keeps at least the 10% that a typical-only view gets either way. The hold
# time grows at SS by the buffer ratio and stands as typical at FF, where it gets no relief.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x256}]

# A session that times one corner names it in SIGNOFF_ROLE. One that holds several corners
# takes the slow factors as late and the fast ones as early. It keeps the typical hold time,
# because hold binds at FF there: the SRAM inputs keep over 55 ps at SS with the longer time.
set sram_role mixed
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set sram_role $::env(SIGNOFF_ROLE)
}

switch -- $sram_role {
    slow {
        set sram_late_delay 1.514
        set sram_early_delay 0.90
        set sram_setup 1.610
        set sram_hold 1.387
    }
    fast {
        set sram_late_delay 1.10
        set sram_early_delay 0.699
        set sram_setup 1.10
        set sram_hold 1.0
    }
    typical {
        set sram_late_delay 1.10
        set sram_early_delay 0.90
        set sram_setup 1.10
        set sram_hold 1.0
    }
    mixed {
        set sram_late_delay 1.514
        set sram_early_delay 0.699
        set sram_setup 1.610
        set sram_hold 1.0
    }
    default {
        error "SIGNOFF_ROLE '$sram_role' is none of slow, typical and fast"
    }
}

set_timing_derate -late -cell_delay $sram_late_delay $sram_cells
set_timing_derate -early -cell_delay $sram_early_delay $sram_cells
set_timing_derate -late -cell_check $sram_setup $sram_cells
# The hold check takes the early cell_check derate.
set_timing_derate -early -cell_check $sram_hold $sram_cells
