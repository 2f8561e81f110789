Placement density
=================

The lanes were re-cut in the RTL after the first placement, and synthesis then
met 1149 ps by its own estimate. The new netlist has 82,405 cells, 16,644 of
them flops, and the floorplan script sized the core at 259.740 x 164.160 um
(42,639 um2, 53.0%). With the first run's target density of 0.6 the placed
design missed 1149 ps by 58 ps. The misses were in the lanes, on paths of
short wires, so we tried denser placements.

Each row is one global placement with the given target density and seed,
followed by scan stitching, repair and detailed placement, at the slow corner
with placement estimates:

.. list-table::
   :header-rows: 1

   * - Density
     - Seed
     - WNS at 1149 ps
     - TNS at 1149 ps
     - WNS at 1111 ps
     - Routing estimate, top 1% of the bins
   * - 0.60
     - 1
     - -57.7 ps
     - -8,104 ps
     - -95.7 ps
     - 0.94 of the target
   * - 0.60
     - 2
     - -122.6 ps
     - -31,320 ps
     - -160.6 ps
     - 1.01
   * - 0.60
     - 3
     - -38.2 ps
     - -892 ps
     - -76.2 ps
     - 1.01
   * - 0.65
     - 1
     - -60.9 ps
     - -3,701 ps
     - -98.9 ps
     - 0.99
   * - 0.70
     - 1
     - -43.8 ps
     - -1,725 ps
     - -81.8 ps
     - 1.10
   * - 0.70
     - 2
     - -14.6 ps
     - -368 ps
     - -52.6 ps
     - 1.11
   * - 0.70
     - 3
     - -13.1 ps
     - -161 ps
     - -51.1 ps
     - 1.07
   * - 0.75
     - 1
     - -70.8 ps
     - -1,299 ps
     - -108.8 ps
     - 1.03

A density of 0.70 was better on every seed, so it is now the flow's setting,
with seed 1. The middle band then runs at 58 to 60%, the plan's figure for the
lanes, and the rest of the core is lighter:

::

    region                   size um  free um2 cells um2 density
    west                49.5 x 164.2      5611      1978     35%
    north_row           101.5 x 42.0       921       317     34%
    south_row           101.5 x 42.0       921       380     41%
    middle_north        101.5 x 40.1      3896      2248     58%
    middle_south        101.5 x 40.1      3896      2327     60%
    east_north          108.8 x 82.1      7994      3775     47%
    east_south          108.8 x 82.1      7994      3151     39%
    channel_north_0      15.1 x 42.0       454       193     42%
    channel_north_1      15.1 x 42.0       454       123     27%
    channel_south_0      15.1 x 42.0       454       262     58%
    channel_south_1      15.1 x 42.0       454       115     25%
    core               259.7 x 164.2     31178     14176     45%

At seed 1 the worst paths at 1149 ps are in the bid lane, from the leg tags
into the level file (-43.8 ps, 85 endpoints) and between divider stages
(-28.4 ps). The definition table's path to the bank addresses misses by
3.6 ps. At 1111 ps the same paths miss by up to 82 ps, and the ladder bank
addresses by up to 42 ps. These are for the clock tree and timing repair to
close, or for the RTL where the tree cannot.

The placed design passed the floorplan and scan check and the CI checks in
both modes. Its seven ``clk`` chains hold 2,356 flops each and the
``host_clk`` chain 152.
