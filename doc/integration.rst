Seamount-IPE integration notes
==============================

Seamount-IPE is delivered as a flat, routed ASAP7 block with its own power
grid and clock trees. These notes give what the chip level needs to place,
connect, time and test it. The ports and their protocols are in
*Seamount-IPE interface*, and the floorplan and clocking in the plan.

Revisions
---------

Release 2.1 adds the two-lane derivative's 900 MHz revision ``seamount2-eco``
(section The derivative at 900 MHz) and keeps everything else of release
2.0. Release 2.0 (commit 252a3a6) keeps the three revisions of release 1.2 and
adds the two-lane derivative at its netlist freeze, which is not signed off
(section The two-lane derivative). Three revisions share one outline, pin
placement, power grid, clock tree and set of scan chains. Release 1.2 adds the 950 MHz speed grade to the two
revisions of release 1.1 (commit 8d43c73), whose layouts it keeps, and
``make signoff`` rebuilds all three from an empty build folder. Release 1.0
(commit 80b6dda) is superseded; the sections below say what differs at the
chip level.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk`` period
     - Layout
     - Views
   * - Base, for first samples
     - 1149 ps (870 MHz)
     - the routed layout of the frozen scripts after the shared ECO round
       ``shared1``, which added 38 hold buffers
     - ``build/eco/handoff_base/``
   * - ECO revision
     - 1111 ps (900 MHz)
     - the base revision's layout after ECO round 1, which swapped six cells
       of the pricing lane from LVT to SLVT
     - ``build/eco/handoff/``
   * - Speed grade
     - 1052 ps (950 MHz)
     - the ECO revision's layout after rounds ``speed1`` to ``speed5``, which
       swapped 608 cells to SLVT (78 of them flops), resized 7 and shifted 3
       by a few sites
     - ``build/eco/handoff_950/``

Round 1 moved no cell and rerouted no net, so the base and ECO revisions have
the same instances, wires, clock arrivals and port timing. Only the delay of
six cells inside the lane differs.

The speed grade
---------------

The 950 MHz revision keeps the outline, pins, supplies, clock trees, clock
arrivals (insertion 261.7 ps and skew 28.7 ps at SS, as in the others) and
scan chains. What differs at the chip level:

- ``clk`` runs at 1052 ps. The port budgets follow the period: ``upd_*``
  473 ps and ``quote_*`` 421 ps of the mean clock arrival, ``host_*``
  1000 ps as before, with the same 34.5 ps setup uncertainty.
- Hold inside the block at FF is +10.9 ps in sign-off, against +12.1 ps in
  the other two, above the +10 ps floor. Flat chip-level timing has read
  hold a few picoseconds worse than the block alone, so the chip level
  should time this revision flat before relying on its views for hold.
- Inside the block 608 cells are SLVT instead of LVT, 7 cells are larger and
  3 sit a few sites aside, so the netlist, the GDS, the SPEF and the timing
  models differ from the 900 MHz revision's. The views are built and read
  back the same way (``make handoff-950``).
- Power on the workload rises at the shorter period; the figure is in the
  README's table of targets.

The two-lane derivative
-----------------------

``seamount2`` is the block with two pricing lanes, for a feed group that one
lane cannot follow. Its netlist is frozen at commit 7bd20bf and its views are
built like the block's (``make seamount2-handoff``, in
``build/seamount2/handoff``). It is not signed off: its whole sign-off is
open only on sign-off's gate-level simulation, whose fault the README and
``runs/seamount2_gatesim.rst`` describe. It keeps the block's ports,
clocks, modes, port budgets, supplies and reset rules, and its 422 pins lie
on the same edges in the same order as the block's, so either can take the
same slot of the chip. What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - Block, 870 MHz
     - Derivative
   * - Pricing lanes, throughput
     - 1, one spread every 8 cycles
     - 2, one spread every 4 cycles
   * - Update-to-quote latency
     - 24 cycles
     - 20 cycles
   * - Die
     - 234.684 x 146.880 um (34,470 um2)
     - 262.224 x 166.320 um (43,613 um2)
   * - Cells
     - 55,863 standard cells routed
     - 90,818 standard cells routed
   * - Power on the workload, TT
     - 61.4 mW
     - 64.6 mW
   * - Static IR drop, worst rail
     - 0.63% (4.4 mV)
     - 0.68% (4.8 mV)
   * - Supply straps on M7
     - 22 for each rail at 10.8 um
     - 24 for each rail at the same pitch

The IR figures are the block's own share of the 3% budget and rest, like the
power, on the fakeram views and the specification's macro powers, so they
are estimates.

The derivative's tree reaches the flop and SRAM clock pins about 5 ps later
than the block's at every corner (kit's extraction rules, mean over 15,748
pins, with the block's 11,060):

.. list-table::
   :header-rows: 1

   * - Corner
     - Derivative
     - Block
     - Difference
   * - SS
     - 267.3 ps, skew 28.9 ps
     - 261.7 ps, skew 28.8 ps
     - +5.6 ps
   * - TT
     - 196.8 ps, skew 23.6 ps
     - 191.7 ps, skew 20.9 ps
     - +5.1 ps
   * - FF
     - 156.8 ps, skew 23.5 ps
     - 151.8 ps, skew 19.8 ps
     - +5.0 ps

A neighbour balanced to the block's insertion therefore loses about 6 ps at
SS on paths into the derivative and gains it on paths out of it. The
timing models carry the derivative's own arrivals, so a chip-level run on
its views or its SPEF sees this directly. ``host_clk`` arrives at 76.3 ps
at SS (block 72.4 ps).

At SS the update inputs have a setup time of up to 220 ps before the edge at
the ``clk`` pin (block 316 ps), and the quote outputs change up to 650 ps
after it (block 676 ps), within the same budgets. Hold inside the
derivative is met at FF by 13.3 ps in its sign-off. The resets need the
same 8 cycles of their own clock, and ``upd_ready`` rises about 260 cycles
after ``rst_n``, as in the block.

Scan has the same ports and the same split by clock: seven ``clk`` chains
of 2,248 flops and one ``host_clk`` chain of 152. Every chain has an even
number of flops, so each returns its pattern as shifted in. Paths into and
out of the SRAMs rest on the typical-only fakeram views in both designs, so
those paths in the timing models, the power and the IR drop are estimates.

The derivative at 900 MHz
-------------------------

``seamount2-eco`` is the derivative's frozen layout after two timing ECO rounds
at 1111 ps (``eco/dual1.changes``, ``eco/dual2.changes``), which swapped 145
cells of the lanes' divider paths from LVT to SLVT, 11 of them flops, and
touched nothing else. Its views are built like the derivative's
(``make seamount2-eco-handoff``, in ``build/seamount2/handoff_eco``) and read
back with the same 422 pins in the same order on the same edges, every arc
within 1 ps of the routed revision. What differs from the 870 MHz derivative:

- ``clk`` runs at 1111 ps. The port budgets follow the period: ``upd_*``
  500 ps and ``quote_*`` 444 ps of the mean clock arrival, ``host_*``
  1000 ps, with the same 34.5 ps setup uncertainty.
- No swapped cell lies on a port path, so the port timing equals the 870 MHz
  derivative's: the update inputs need up to 220 ps of setup before the
  edge at the ``clk`` pin, and the quote outputs change up to 650 ps after
  it at SS (683 ps with the 5% derate).
- The tree, its arrivals and the scan chains are the frozen ones. Insertion
  and skew on the scaled extraction are 269.4 and 28.8 ps at SS, 198.4 and
  23.7 ps at TT and 158.0 and 23.4 ps at FF for all 15,748 ``clk`` pins, as
  at 870 MHz; against the block (261.7, 191.7 and 151.8 ps on the kit's
  rules) the difference stays the derivative's 5 to 6 ps.
- Hold inside the revision at FF is +10.4 ps in sign-off, on scan shift paths
  out of swapped job-bank flops, against +13.3 ps at 870 MHz. As for the
  block's speed grade, the chip level should time it flat before relying on
  its views for hold.
- Power on the workload rises at the shorter period; the figure is in the
  README's table of targets. Paths through the SRAMs, the power and the IR
  drop rest on the typical-only fakeram views and are estimates.

Changes since release 1.0
-------------------------

- The SRAMs are timed with a factor per corner taken from the kit's own
  cells instead of a flat 10%, in the block's sign-off and in the views. A
  bank's read data arrives about 90 ps later at SS and 44 ps earlier at FF
  than release 1.0's figures, and SRAM setup is 80.5 ps at SS. No SRAM path
  of the block was near failing under either model.
- Both revisions carry 38 hold buffers (``HB1xp67``) that release 1.0 did
  not have, each on the data input of one endpoint: 3 on the trigger
  table's address, 2 in the pricing lane, 6 behind ``host_req_spread[5:0]``
  and 27 on scan inputs. Internal hold at FF rose from +4.4 ps to +12.1 ps.
  The six on ``host_req_spread`` lower the hold time that the FF timing
  model asks at those inputs by about 11 ps.
- The outline, pins, supplies, clock trees and their arrivals, and the scan
  chains and their order are unchanged.

Views
-----

``make handoff`` writes the views of the three revisions, ``make
handoff-base``, ``make handoff-eco`` and ``make handoff-950`` one each. Each corner's timing model and SPEF come
from a session that loads that corner alone, because with several corners
loaded the fast model takes the slow clock-to-output and hides hold misses at
the chip level.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``seamount.gds``
     - Layout, merged with the standard cells. The three SRAM cells are
       empty, because the kit's fakeram views have no layout.
   * - ``seamount.lef``
     - Abstract with pins and obstructions on every layer the block uses
   * - ``seamount.v``
     - Routed netlist without the physical-only cells (4,248 taps and the
       fill; the block has no decap), as its first line says
   * - ``seamount_slow.lib``, ``_typical``, ``_fast``
     - Timing models of the functional mode at SS, TT and FF
   * - ``seamount_slow.spef``, ``_typical``, ``_fast``
     - Extracted parasitics, read back in the same session as each model
   * - ``seamount_func.sdc``, ``seamount_shift.sdc``
     - The constraints of each mode as read on the routed block, with the
       tree built and clocks propagated

The timing models leave out the input driver that the block's own SDC sets
(``BUFx4_ASAP7_75t_L``), because the chip level times its real driver and
would otherwise count one twice. They carry no derates, so the chip level
applies its own 5% early and late derates to them. Paths into and out of the
SRAMs rest on the fakeram views, which exist at the typical corner only. Each
model scales them to its corner as the plan's section "SRAM timing by
corner" derives (at SS a bank's read data comes 330 ps after its clock, at
FF 152 ps), so every figure through a macro is an estimate. The SDC of each
mode carries the SRAM factors that hold at every corner, the slow ones late
and the fast ones early, for a chip level that times the block flat.

Each revision's views are read back in fresh sessions as the chip level reads
them: the abstract, the three models and the netlist link with the same 422
pins, and both SDCs read on the netlist. The models' setup and
clock-to-output arcs at SS are then compared with the routed block's own port
timing within 5 ps. The model's load axis is the whole net, its own output pin
capacitance (the block's wire to the port) included, so the comparison reads
each table at the port load plus that capacitance, as the chip level's timer
does. Every arc agrees within 0.8 ps.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Width
     - Height
   * - Die
     - 234.684 um
     - 146.880 um
   * - Core
     - 230.364 um
     - 142.560 um

.. list-table::
   :header-rows: 1
   :widths: 14 56 12 18

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - ``upd_valid``, ``upd_ready``, ``upd_data[127:0]``
     - 130
     - M4
   * - East
     - ``quote_valid``, ``quote_ready``, ``quote_data[127:0]``
     - 130
     - M4
   * - North
     - ``host_*``, ``host_clk``, ``host_rst_n``
     - 143
     - M5
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 19
     - M5

Signals use M1 to M7. The supply pins are the vertical M7 straps of ``VDD``
and ``VSS``, 0.544 um wide at a pitch of 10.8 um across the core (22 for each
rail), and the chip grid should reach each of them from M8. Sign-off fed the grid from those straps and measured a static drop of
0.63% (4.4 mV) on the worst rail in each revision, which is the block's share
of the specification's 3% budget; the chip grid's drop above M7 adds to it.
The figure rests on the fakeram views and the specification's macro powers,
so it is an estimate.

Clocks and ports
----------------

The core clock reaches the flops and SRAM clock pins at these times after the
``clk`` pin, the same in all three revisions (the flow's clock check on extracted
wires, over 11,060 flop and SRAM clock pins):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``clk`` skew
     - ``host_clk`` mean
     - ``host_clk`` skew
   * - SS
     - 261.7 ps
     - 28.8 ps
     - 72.4 ps
     - 2.9 ps
   * - TT
     - 191.7 ps
     - 20.9 ps
     - 53.7 ps
     - 2.1 ps
   * - FF
     - 151.8 ps
     - 19.8 ps
     - 42.9 ps
     - 1.7 ps

The neighbours that share flop-to-flop paths with this block, the
market-data decoder and the strategy unit, balance their own trees to the
same insertion. The port budgets count from the mean arrival at the block's
registers, so each neighbour gets the rest of the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Inside the block
     - Left to the neighbour, base
     - Left to the neighbour, ECO revision
   * - ``upd_*``, in and out
     - 45% of the ``clk`` period
     - 632 ps
     - 611 ps
   * - ``quote_*``, in and out
     - 40% of the ``clk`` period
     - 689 ps
     - 667 ps
   * - ``host_*``, in and out
     - 1,000 ps
     - 1,500 ps of the 2,500 ps ``host_clk`` period
     - the same

At SS the update inputs have a setup time of up to 316 ps before the edge at
the ``clk`` pin, and the quote outputs change up to 676 ps after it, the same
in the base and ECO revisions. The timing models of each revision, the speed
grade's included, carry these arcs port by port.

Hold inside the block is met at FF by at least 12.1 ps in the base and ECO
revisions and by 10.9 ps in the speed grade, against a floor of 10 ps. A chip-level run that times the block flat, from
its netlist and SPEF under the chip's own clock arrivals and derates, can
read internal hold a few picoseconds apart from the block's own sign-off.
The floor covers the differences seen so far, but such a run should still
check hold on the block's register-to-register paths as well as at its
ports.

Every data port has a buffer next to its pin, so the block shows one cell's
input to the driver and one cell's output to the load. Both clocks must run
while either reset is asserted, and each reset must last at least 8 cycles of
its own clock. The block raises ``upd_ready`` about 260 cycles after ``rst_n``
rises, once its tables are cleared.

Scan
----

The block has eight chains of ``SDFH`` flops, shifted at 100 MHz with
``scan_en`` at 1. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
``host_clk``. Every flop inverts, so a chain with an odd number of flops
returns the pattern inverted. The SRAMs are not on any chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Output
   * - 0, 1, 2, 4, 5
     - ``clk``
     - 1,578 each
     - as shifted in
   * - 3, 6
     - ``clk``
     - 1,579 each
     - inverted
   * - 7
     - ``host_clk``
     - 152
     - as shifted in

``scan_en`` must be 0 in functional mode. The functional SDC holds it at 0 by
case analysis, and the shift SDC at 1. The chains are the same in both
revisions, and ``make signoff`` shifts a random pattern through every chain of
each revision's routed netlist.
