One pricing lane: synthesis and placement
=========================================

Synthesis of the full RTL with two pricing lanes gave 82,633 cells against the
specification's estimate of about 52,000 instances. The same RTL with
``PRICING_LANES`` set to 1 gave 50,031 cells. One lane is therefore the
setting nearest the estimate, and the RTL was changed so that one lane also
meets the latency limit (the cycle table lost two cycles in front of the
lane; see the plan). This run took the one-lane RTL of commit d25ff02 through
synthesis, the floorplan, global placement, scan stitching, repair and
detailed placement at 870 MHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two lanes (first placement)
     - One lane (this run)
   * - Cells after synthesis
     - 82,633
     - 49,828 (11,200 registers)
   * - Placed instances, with taps and repair buffers
     - 93,522
     - 57,150 (4,248 taps, 12 macros)
   * - SLVT share of placed standard cells
     -
     - 18.4% (10,488 of 57,138)
   * - Core
     - 259.74 x 164.16 um
     - 230.364 x 142.560 um (32,841 um2)
   * - Die
     - 264.06 x 168.48 um
     - 234.684 x 146.880 um (34,470 um2)
   * - Utilization, netlist with scan flops / placed
     - 53.0% / 54.6%
     - 53.0% / 54.4%
   * - Global placement overflow
     - 0.099
     - 0.100
   * - WNS at 1149 ps, slow corner, ideal clocks
     - -43.8 ps
     - +51.3 ps
   * - WNS at 1111 ps
     - -81.8 ps
     - +13.3 ps
   * - Spread rate, latency (bench)
     - 4 cycles, 22 then 20 cycles
     - 8 cycles, 24 cycles

The floorplan script printed::

    cells    8470.0 um2 with scan flops, macros    8939.7 um2
    core  230.364 x 142.560 um = 32840.7 um2, aspect 1.62, utilization 53.0%
    die   234.684 x 146.880 um = 34470.4 um2

Region densities after global placement::

    region                   size um  free um2 cells um2 density
    west                49.5 x 142.6      4543      1489     33%
    north_row           101.5 x 42.0       921       134     15%
    south_row           101.5 x 42.0       921       423     46%
    middle_north        101.5 x 29.3      2799      1500     54%
    middle_south        101.5 x 29.3      2799      1735     62%
    east_north           79.4 x 71.3      4727      1906     40%
    east_south           79.4 x 71.3      4727      1586     34%
    core               230.4 x 142.6     21389      8773     41%

The middle band, which holds the fetch, the crossbar and the lane's front
end, is the densest region at 54 to 62%, well under the packing that the
design review found for two lanes in a narrow band (DR-10). The placed design
passed the floorplan and scan check (eight chains of 1,578 or 1,579 flops on
``clk`` and 152 on ``host_clk``).

Placed timing meets both periods with ideal clocks and placement estimates of
the wires. The clock tree, which the specification caps at 350 ps of insertion
and 80 ps of skew, and the routed parasitics are still to come, so the margin
of 13 ps at 1111 ps is thin for the 900 MHz revision.

Not run here: clock tree, routing, hold, IR drop, and equivalence of this
netlist (CI proves the netlist of its own flow run).
