First clock tree and routing
============================

This run took the one-lane placement (57,150 instances, +51 ps at 1149 ps
with ideal clocks) through the clock trees, timing repair at the slow and fast
corners, global routing with a second repair on its wires, detailed routing,
fill and the GDS merge. Every stage ran on 8 threads, from the placed database
of the same netlist, with the default settings of ``flow/flow.mk``
(``-max_skew`` 50 ps, hold margin 10 ps, global routing adjustments of 0.5 on
M2, 0.3 on M3 and 0.2 above). From the placed database to the GDS took under
four minutes: 58 s for the tree and repair, 35 s for global routing, 26 s for
detailed routing and fill, and 67 s for the merge. A second run of ``make clock-tree groute route gds`` in
a fresh build folder took 3 minutes 53 seconds and gave the same figures.

Clock trees
-----------

The ``clk`` tree has 568 LVT buffers (BUFx8 and BUFx12) in five levels over
11,048 sinks, and ``host_clk`` has 8 buffers over 152 flops. The root buffer
of ``clk`` was placed at (125.0, 71.0) um, about 8 um from the core centre, and
is fed from the ``clk`` pin on the south edge. The tree builder reported::

    [INFO CTS-0901]  Latency 223.0 - 256.0 ps, skew 32.9 ps, largest slew at a register 49.8 ps, wire 31267 um
    [INFO CTS-0901]  Latency 69.8 - 71.2 ps, skew 1.4 ps, largest slew at a register 25.1 ps, wire 211 um

The clock check (``make clock-tree-check`` and the checks of the later
stages) reads the late arrival at every flop and SRAM clock pin, one corner a
session, with the SDC's derates. Insertion is the mean arrival, and skew is
the latest less the earliest arrival. Clock gates are left out.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion, tree (ps)
     - Skew, tree (ps)
     - Insertion, global routes (ps)
     - Skew, global routes (ps)
     - Insertion, extracted (ps)
     - Skew, extracted (ps)
   * - ``clk``, SS
     - 253.7
     - 41.1
     - 283.6
     - 55.0
     - 245.9
     - 41.2
   * - ``clk``, TT
     - 184.6
     - 30.7
     - 208.2
     - 52.8
     - 178.7
     - 31.0
   * - ``clk``, FF
     - 145.9
     - 28.2
     - 166.0
     - 51.4
     - 141.3
     - 27.0
   * - ``host_clk``, SS
     - 73.8
     - 1.5
     - 74.7
     - 2.4
     - 72.1
     - 2.7
   * - ``host_clk``, TT
     - 54.5
     - 1.7
     - 55.1
     - 1.8
     - 53.3
     - 1.6
   * - ``host_clk``, FF
     - 43.3
     - 1.9
     - 43.7
     - 1.5
     - 42.6
     - 1.4

Every figure is inside the specification's 350 ps of insertion and 80 ps of
skew. The largest clock pin slew on extracted wires is 54.5 ps at SS and 43.6
ps at TT. The global-route estimate puts the clock about 38 ps later than
the extraction does, so the routed figures are the ones to trust.

SRAM clock pins
---------------

Two ways of clocking the SRAMs failed before the one in the script:

- Left on ``clk``, the twelve SRAMs got a branch of their own and were clocked
  242 to 257 ps at SS against a flop mean of 276 ps. Their read data then
  launched early, and hold repair added 5,568 buffers.
- Joined straight to the nearest register leaf, the bid banks of the top row
  hung 55 to 59 um of wire on a leaf buffer. Their pins saw 298 ps and a slew
  of 137 ps at SS.

The script now takes the SRAM clock pins off ``clk`` before the tree is built
and gives each one a leaf buffer of its own, of the same size as the nearest
register leaf and fed from the same parent net. The SRAMs then see 234 to 252
ps at SS on extracted wires, within the flops' spread.

Timing and repair
-----------------

Setup is at SS, hold at FF (both corners are loaded in one session), with the
SDC's 5% derates and 10% on the SRAMs.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup at 1149 ps
     - Setup at 1111 ps
     - Hold
   * - Placed, ideal clocks
     - +51.3 ps
     - +13.3 ps
     - -9.1 ps
   * - Tree built, before repair
     - +32.2 ps
     -
     - -34.4 ps
   * - After repair on placement estimates
     - +29.6 ps
     -
     - +9.9 ps
   * - Global routes, before repair
     - +17.1 ps
     -
     - -17.8 ps (TNS -1,114 ps)
   * - Global routes, after repair
     - +39.0 ps
     - +1.0 ps
     - +7.4 ps
   * - Routed, extracted
     - +50.7 ps
     - +12.7 ps
     - +6.9 ps

No setup end fails at either period on extracted wires, so the 900 MHz
revision keeps 12.7 ps before its own repair. The worst setup path runs into
the divider (``g_stage[1].begin_remainder[5]``), and the worst hold ends are
scan inputs in the level file. Setup repair runs without the steps that retune
the tree, so no skew is spent on data paths.

Hold repair is the costly part. It added 6,189 buffers after the tree and
2,842 more on the global routes, 9,031 in all, and 5,113 of the first 6,189
drive a scan input (``SI``). The chains are stitched by location, so most
links from ``QN`` to ``SI`` are a few microns long, and the SDFH's hold time
on ``SI`` is timed in the functional mode too. Placement went from 54.4% to
56.9% utilization with these buffers.

The count follows the number of ends under the hold margin, not the size of
the cells. We reran the tree stage on the same placement with other margins,
and with the HB delay cells freed (the setup bars every ``*xp*`` cell):

.. list-table::
   :header-rows: 1

   * - Hold margin, cells
     - Ends under the margin
     - Hold buffers after the tree
   * - 10 ps, buffers (this run)
     - 5,545
     - 6,189
   * - 10 ps, with HB delay cells
     - 5,533
     - 5,721
   * - 5 ps, buffers
     - 2,404
     - 4,525
   * - 5 ps, with HB delay cells
     - 2,407
     - 4,107
   * - 0 ps, buffers
     - 746
     - 2,511

The delay cells save little, so the setup keeps them barred. The margin stays
at 10 ps until sign-off's extraction shows how much of it the routed hold
slack needs.

.. list-table::
   :header-rows: 1

   * - Cells added or changed
     - Count
   * - Clock buffers, ``clk`` / ``host_clk`` / SRAM leaves
     - 568 / 8 / 12
   * - Hold buffers, after the tree / on global routes
     - 6,189 / 2,842
   * - Setup buffers added / removed, after the tree
     - 136 / 813
   * - Instances without fill, placed / routed
     - 57,150 / 65,893
   * - SLVT share of standard cells, routed
     - 10.6% (6,516 of 61,633)

Global and detailed routing
---------------------------

Global routing ran on M2 to M7, with the clock trunks on M5 to M7 and a
non-default rule of double width and spacing on M5 to M7 for every clock net.
It ended with 23 gcell edges over the adjusted capacity by one track each, all
with free tracks below the adjustment, so no edge is short of real tracks::

    M2              402162         79246           19.70%             1 /  0 / 11
    M4              668948        198986           29.75%             1 /  0 / 11
    M6              612596        153568           25.07%             1 /  0 /  1
    [INFO GRT-9011] Tightest area (79.8, 71.8) (82.1, 74.1) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest area is the mouth of the channel between the first two ladder
bank columns, where the middle band meets the crossbar. A second run with
lighter adjustments (0.4, 0.25 and 0.15) left 16 edges over, and ended at
+7.5 ps of setup at 1149 ps after repair against +39.0 ps, so the heavier
values stay. The picture shows
the wire demand that OpenROAD estimates from the routed DEF (RUDY), which
agrees with the router's hot spot.

.. image:: ../doc/images/groute_congestion.png

Detailed routing ran until no violation was left (5,672, 1,332, 520, 263,
102, then 0 violations) with 464,252 um of wire and 660,905 vias. The router's own
check found no violation after fill, and ``check_wiring`` found no fault. The
GDS merge placed the cells' layouts from the kit and left only the three SRAM
masters empty, since their views ship no layout.

Sign-off on the routed layout
-----------------------------

Sign-off's slack, clocks and electrical checks were run on the routed DEF,
through a copy of the configuration in the build folder that names it. They
took 23 minutes, most of it in the clock audit at SS::

    PASS  clocks       16 of 16 items passed, 1384 s
    PASS  slack        36 of 36 items passed, 652 s
    FAIL  electrical   12 of 13 items passed, 651 s
            fail port_buffers: 18 ports meet logic with no buffer or pad between: host_req_ready, host_req_spread[0], ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Router's extraction
   * - Setup slack, func, SS, 1149 ps
     - +59.0 ps
     - +50.7 ps
   * - Hold slack, FF
     - +6.7 ps
     - +6.9 ps
   * - Clock latency
     - 231 ps
     - 246 ps mean at SS, with late derates
   * - Clock skew
     - 38.1 ps
     - 41.2 ps at SS
   * - Port skew
     - 16.6 ps
     -
   * - Clock slew
     - 42.5 ps
     - 43.6 ps at TT

The port buffer failure is not the tree's. The placement stages put no buffer
on the ports, and 18 host ports (``host_req_ready``, ``host_req_valid``,
``host_req_spread``) reach logic gates directly. It was present in the placed
database already and needs ``buffer_ports`` or its like before the repair of
the placement.

Not checked
-----------

The other sign-off checks (routing, DRC, LVS, IR drop, power, equivalence of
the routed netlist and the rest) were not run on this layout, and neither was
KLayout's DRC on the GDS. The insertion and skew check was seen to fail once,
with a skew limit of 10 ps and an insertion limit of 200 ps, as listed in the
record of own checks.
