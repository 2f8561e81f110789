Two-lane derivative: closure at 870 MHz and netlist freeze
==========================================================

The second pass left the derivative with hold at FF +4.1 ps against the +10 ps floor, a
clock tree 9 ps later than the block's at SS, pins placed in an order of their own, and
sign-off's gate-level simulation failing four runs. This pass mends the first three in the
flow and leaves the RTL at 0441fda's text. The fourth is sign-off's simulator
(``runs/seamount2_gatesim.rst``). Every layout run below uses 8 threads.

Hold after detailed routing
---------------------------

Hold used to be repaired on placement estimates after the tree and on global-route wires,
to 14 ps in the second pass, and detailed routing took about 5 ps of it back. A new stage,
``flow/route_hold.tcl`` (``8_route_hold``), now repairs hold once more on the routed
database. It extracts with the scaled rules that sign-off agrees with
(``runs/rc_compare.rst``), removes the fill, runs ``repair_timing -hold -hold_margin 13
-skip_cell_moves`` with incremental global routing open, legalizes the new cells with every
other cell locked, reroutes only the nets whose pins changed, puts the fill back and times
the result on a new extraction. Only ``flow/seamount2.mk`` sets its margin, so the block's
routed DEF keeps its digest (f205536a..., rebuilt after the change). The earlier stages went
back to the block's margin of 10 ps. Its output, ``8_route_hold.def``, is the layout that
sign-off, the views, the picture, the clock check, the cell check and the scan check read.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold at FF, flow
     - Hold at FF, sign-off
     - Setup at SS, 1149 ps
   * - Second pass, margin 14 before routing
     - +8.1 ps
     - +4.1 ps
     - +26.8 ps (sign-off)
   * - Routed, margin 10 before routing
     - +6.8 ps
     - not run
     - +28.0 ps (flow)
   * - After the routed stage, margin 13
     - +14.7 ps
     - +14.4 ps
     - +28.0 ps (flow)

The last row's sign-off figure comes from a whole run of that layout, stopped after its
timing checks because the pins were then put in the block's order (below). Flow and sign-off
agreed within 0.3 ps on hold at FF. The stage added 1,514 cells there and rerouted them with
no violation.

Hold cells by class
~~~~~~~~~~~~~~~~~~~

``flow/hold_cells.py`` follows each hold cell through further hold cells to the pins that it
delays. Counts on the frozen layout (area in um2), beside the second pass:

.. list-table::
   :header-rows: 1

   * - Stage
     - Scan shift
     - Functional
     - SRAM inputs
     - Mixed
     - All
   * - Second pass, all stages
     - 1,602 (134.1)
     - 1,603 (139.7)
     - 287 (23.2)
     - 8 (0.6)
     - 3,500 (297.6)
   * - Frozen layout, tree and global routing
     - 1,486 (128.6)
     - 1,960 (168.3)
     - 312 (25.4)
     - 12 (1.0)
     - 3,770 (323.3)
   * - Frozen layout, routed stage
     - 1,469 (108.2)
     - 265 (20.1)
     - 23 (1.7)
     - 0
     - 1,757 (130.0)
   * - Frozen layout, all
     - 2,955 (236.8)
     - 2,225 (188.4)
     - 335 (27.1)
     - 12 (1.0)
     - 5,527 (453.2)

Meeting the floor costs 2,027 cells (156 um2, 0.4% of the core) over the second pass, half of
them on scan inputs. Of the 15,888 scan hops, 1,409 cross from one clock leaf to another and
1,158 of these carry 1,905 cells. Another 1,062 hops between flops of the same leaf carry one
cell each: there the flop's clock-to-output at FF only just covers the hold time, the 8 ps
uncertainty and the 13 ps margin.

We tried to let the scan order do the work. The chains are already ordered leaf by leaf
(``runs/scan_reorder.rst``); a variant of that order that charged each hop for the clock
arrival it climbed (2 and 10 um of distance per ps beyond 8 ps at SS) changed the tree stage's
hold buffers from 1,869 to 1,858 and 1,872, and the routed stage's from 1,514 to 1,493. A
lower margin before routing (5 ps) moved cells from one stage to the other and left the
total at 4,917. Neither went into the flow. What would reduce the count is a lower routed
margin (the flow and sign-off agree within 0.3 ps, so 11 ps would keep the floor), which we
did not try before the freeze.

Clock tree
----------

The neighbours are balanced to the block's insertion. On one basis, the scaled extraction
that the derivative's clock check uses, the block's frozen layout reads 264.0 ps (skew 28.1
ps) at SS, where the kit's rules read 261.7 ps (28.8 ps). The derivative's second pass read
270.6 ps (35.1 ps) on the scaled basis.

The tree builder balances every sink to its slowest branch, so a stronger buffer list alone
did not move the tree: with BUFx12 and BUFx16f (root BUFx24) it gave 250.7 to 276.4 ps at the
tree stage against 250.0 to 277.9 ps, and with only a BUFx24 root 250.4 to 278.5 ps. Every
sink lies behind the root, though, so a larger root cell after balancing moves the whole tree
by the same amount. On the second pass's tree, BUFx24 in place of the BUFx12 root took 2.9 ps
from every sink and left skew at 31.9 ps. Larger cells one level down took up to 4 ps more
but raised skew by 5 to 12 ps, because the two level-1 buffers were balanced with different
sizes. The flow now resizes the root after the tree (``FLOW_CTS_ROOT_CELL`` in
``flow/seamount2.mk``).

The derivative's tree is still later than the block's by 5 ps or more at SS. Its report
shows why: the same depth (5 to 6 buffers to a register, against 5 to 7), but 15,736 sinks
against 11,048, 53.5 mm of clock wire against 31.3 mm, on a die 12% wider and 13% taller. On
the same path into the ladder's output registers the middle levels take 43 to 46 ps each
against 30 to 41 ps in the block. Figures of the frozen layout, after the routed stage:

.. list-table::
   :header-rows: 1

   * - Corner
     - Derivative, scaled rules
     - Block, scaled rules
     - Derivative, kit's rules
     - Block, kit's rules
     - Difference, scaled and kit's
   * - SS
     - 269.4 ps, skew 28.8 ps
     - 264.0 ps, skew 28.1 ps
     - 267.3 ps, skew 28.9 ps
     - 261.7 ps, skew 28.8 ps
     - +5.4 ps, +5.6 ps
   * - TT
     - 198.4 ps, skew 23.7 ps
     - 193.4 ps, skew 21.6 ps
     - 196.8 ps, skew 23.6 ps
     - 191.7 ps, skew 20.9 ps
     - +5.0 ps, +5.1 ps
   * - FF
     - 158.0 ps, skew 23.4 ps
     - 153.0 ps, skew 20.3 ps
     - 156.8 ps, skew 23.5 ps
     - 151.8 ps, skew 19.8 ps
     - +5.0 ps, +5.0 ps

The derivative's skew at SS equals the block's within 0.1 ps on both bases. The chip should
time the derivative's ports against its own insertion, which ``doc/integration.rst`` gives at
each corner.

Pins in the block's order
-------------------------

The derivative had the block's pin edges, but the pin placer ordered the pins along each
edge by the derivative's own placement, and none of the six groups kept the block's order.
``flow/pin_order.py`` now writes each group's order from the block's frozen routed layout
(``flow/seamount2_pin_order.tcl``, generated and committed), and the floorplan keeps it with
``set_io_pin_constraint -group -order``. The views' read-back and ``flow/compare_pins.py`` against the block's abstract then give all 422 pins in the
block's order on the block's edges. The placement that follows from the new pins cost setup:
+21.2 ps at 1149 ps in the flow, against +28.0 ps with the placer's pin order. The worst
paths stay inside the lanes' dividers.

Timing of the frozen layout
---------------------------

Flow figures on the scaled extraction (``logs/8_route_hold.log``), worst five at SS and FF:

.. code-block:: text

   hold repaired, clk 1149 ps: setup 21.2 ps, tns 0 ps, hold 15.2 ps, tns 0 ps
   hold repaired, clk 1111 ps: setup -16.8 ps, tns -383 ps, hold 15.2 ps, tns 0 ps

   setup, SS   g_lane1.u_lane1.g_leg[1].u_divider.g_stage[3].begin_remainder[13]   21.15
               g_lane1.u_lane1.g_leg[1].u_divider.g_stage[3].begin_remainder[10]   23.03
               u_lane0.g_leg[3].u_divider.g_stage[2].begin_remainder[2]            23.13
               u_lane0.g_leg[3].u_divider.g_stage[2].begin_remainder[4]            23.38
               u_lane0.g_leg[3].u_divider.g_stage[2].begin_remainder[1]            23.38
   hold, FF    g_lane1.u_lane1.u_level_file.g_bank[0].g_leg[1].g_level[1].term_q[46]/SI  15.15
               g_lane1.u_lane1.u_level_file.g_bank[0].g_leg[0].g_level[2].term_q[5]/SI   15.20
               g_lane1.u_lane1.u_level_file.g_bank[1].g_leg[0].g_level[2].term_q[24]/SI  15.20
               g_lane1.u_lane1.u_level_file.g_bank[1].g_leg[1].g_level[1].term_q[46]/SI  15.21
               g_lane1.u_lane1.u_level_file.g_bank[0].g_leg[0].g_level[3].term_q[8]/SI   15.20

Detailed routing ended with no violation in both the routing stage and the hold stage, with
fill too. At 1111 ps the derivative misses by 16.8 ps in the flow, all inside the dividers;
its 900 MHz revision needs rounds of its own.

Sign-off and netlist freeze
---------------------------

One whole ``signoff run`` of ``seamount2`` ran alone on this layout with six jobs and
``--record`` (``make signoff-seamount2``, commit 7bd20bf, 55 minutes), while only two
3-thread clock-check sessions ran beside it:

.. code-block:: text

   OPEN  gatesim      16 of 24 items passed, 2815 s
   SIGNOFF OPEN seamount2 (not signed off): 27 passed; open: gatesim; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

The eight open items are the eight ``tool:`` rows of ``signoff/pending``, one for each failing
gate-level run and netlist (``runs/seamount2_gatesim.rst``); every other item of that check
passed, and every other check passed. The machine's used memory peaked at 25.6 GB, about 2 GB
of it the clock-check sessions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Frozen layout
   * - Setup at SS, 1149 ps
     - +26.8 ps
     - +24.1 ps
   * - Hold at FF, func and shift
     - +4.1 ps
     - +13.3 ps
   * - Sign-off's clock latency and skew, SS
     - not kept
     - 250.6 ps, 29.4 ps
   * - Power on the workload, TT
     - 64.55 mW
     - 64.57 mW
   * - Static IR drop, worst rail
     - not kept
     - 0.68% (4.76 mV), an estimate on the fakeram views
   * - Placed cells, utilization
     - 88,805 routed, 55.8%
     - 90,818, 56.3%
   * - SLVT share
     - 10.7%
     - 7.8%
   * - Router violations, DRC
     - 0, 0
     - 0, 0

The netlist freeze is declared at commit 7bd20bf: the routed DEF of that run has the digest
8168f1d37b7688e9ca83c2ca0c63401472532cad5f763668c101e1a9f8088cdd, and the netlist, floorplan,
pins and clock tree are frozen from here. ``flow/seamount2.mk`` names the digest, and make
refuses any other routed layout of the derivative before sign-off and the GDS read it (a wrong
digest was tried once and stopped the build). The release 2.0 run rebuilt it from an empty build
folder to the same digest (``runs/release_2_0.rst``).

The own checks after the run: the reset check with two lanes, the hand-off views read back
(422 pins in the block's order on the block's edges, every arc within 1 ps of the routed
layout), the scan shift of all eight chains of the hand-off netlist, SLVT 7.8% and
utilization 56.3%, the clock check above, and the gate-level stand-in (below).
