First placement
===============

This run took the full RTL through the floorplan, global placement, scan
stitching, repair and detailed placement at 870 MHz, so that we could size the
outline from a real netlist and see whether the lanes' regions are packed too
tightly (design review finding DR-10). The netlist was synthesized from the RTL
with all units and two pricing lanes, before the netlist freeze. It has 83,080
cells, 17,068 of them flops, and 12 macros.

Outline
-------

The floorplan script counts every flop at the size of its scan flop and fills
53% of the core with cells and macros at an aspect of 1.6.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan estimate
     - This netlist
   * - Standard cells with scan flops
     - 7,800 um2
     - 13,847 um2
   * - Macros
     - 8,940 um2
     - 8,940 um2
   * - Core
     - 225 x 140 um
     - 261.900 x 164.160 um (42,994 um2)
   * - Die
     -
     - 266.220 x 168.480 um (44,853 um2)
   * - Utilization at the floorplan
     - 53%
     - 53.0%, 55.0% placed with taps and repair buffers

The bank rows keep their plan size (101.5 x 42 um each), so the extra area
went to the middle band (80 um tall instead of 56) and the east region (111 um
wide instead of 75). The west band is 49.5 um, set by the definition table
with a full tap row beside it and by the trigger table with a 14 um row to its
west.

Region densities
----------------

Cell area over the area left free by macros and their 2.16 um halos, after
global placement at a target density of 0.6, as printed by
``flow/region_density.py``::

    region                   size um  free um2 cells um2 density
    west                49.5 x 164.2      5611      2267     40%
    north_row           101.5 x 42.0       921       381     41%
    south_row           101.5 x 42.0       921       457     50%
    middle_north        101.5 x 40.1      3896      1998     51%
    middle_south        101.5 x 40.1      3896      1993     51%
    east_north          110.9 x 82.1      8171      3723     46%
    east_south          110.9 x 82.1      8171      3713     45%
    channel_north_0      15.1 x 42.0       454       198     44%
    channel_north_1      15.1 x 42.0       454       181     40%
    channel_south_0      15.1 x 42.0       454       239     53%
    channel_south_1      15.1 x 42.0       454       210     46%
    core               261.9 x 164.2     31533     14533     46%

No region comes near the 64 to 90% that DR-10 found. The lanes' front ends in
the middle band run at 51% and their back ends in the east region at 45 to
46%, so the regions were not resized. The bank channels run at 40 to 53%.
Their four pairs of banks have 592 SRAM inputs, and two hold buffers on each
would take about 90 um2 of the 990 um2 still open there.

Lane fences
-----------

The placer put most of the bid lane's registers in the west band, which had
room, and the ask lane's in the south-east, instead of the plan's north and
south halves of the middle band and east region. We tried fencing each lane
to its half (an inclusive region with each lane's registers and the logic
that feeds them, about 30,000 cells a lane). The placer kept every other cell
out of the fences, so the quote FIFO and the configuration logic were pushed
into the west band and the bank channels:

.. list-table::
   :header-rows: 1

   * - After global placement
     - Free placement
     - Lanes fenced
   * - West band density
     - 40%
     - 68%
   * - Bank channel density
     - 40 to 53%
     - 63 to 65%
   * - Routing estimate of the placer, top 1% of the bins
     - 1.03 of its target
     - 13.7 of its target
   * - WNS at 1149 ps
     - -892.6 ps
     - -769.4 ps

The fences gain 120 ps on paths that miss by far more than that, and they
would not route, so the flow places without them.

Placed timing
-------------

Slow corner, ideal clocks, placement estimates of the wires:

.. list-table::
   :header-rows: 1

   * - Period
     - WNS
     - TNS
   * - 1149 ps
     - -792.9 ps
     - -727,398 ps
   * - 1111 ps
     - -830.9 ps
     - -811,038 ps

The misses are logic depth, not wires. The worst paths by unit at 1149 ps:

.. list-table::
   :header-rows: 1

   * - Endpoint unit
     - Failing endpoints
     - Worst slack
     - Worst path
   * - Lane rounders
     - 84 each
     - -792.9 ps
     - allocator sum into the reciprocal product
   * - Lane allocators
     - 96 and 92
     - -750.9 ps
     - taken count into the step sum
   * - Lane dividers
     - 327 each
     - -712.4 ps
     - job contracts into the first divider row
   * - Lane level files
     - 520 and 528
     - -609.0 ps
     - job contracts into the lot counts
   * - Ladder bank addresses
     - 4 a bank
     - -552.0 ps
     - definition table output through the leg address logic, about 50 cells
   * - Scheduler
     - 43
     - -390.6 ps
     - trigger table output into the round-robin pick

The definition table's path to the bank addresses and the trigger table's
path to the scheduler start at an SRAM output (240 ps with its derate) and
then pass up to 50 cells, so they must be cut in the RTL. Placement cannot
recover them.

Scan chains
-----------

Seven chains of 2,416 or 2,417 flops on ``clk`` and one of 152 flops on
``host_clk``, with 4.7 to 5.1 mm of wire each. No chain ends on the first
stage of a synchronizer. The placed design passed ``flow/check_floorplan.py``
and the CI checks in both modes.

Not checked
-----------

Clock tree, routing, hold and IR drop were not run. The netlist was not the
frozen one, so the outline is recomputed when synthesis of the frozen RTL
lands.
