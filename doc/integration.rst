Seamount-IPE integration notes
==============================

Seamount-IPE is delivered as a flat, routed ASAP7 block with its own power
grid and clock trees. These notes give what the chip level needs to place,
connect, time and test it. The ports and their protocols are in
*Seamount-IPE interface*, and the floorplan and clocking in the plan.

Views
-----

``make handoff`` writes the views of the routed database into
``build/flow/handoff/``. Each corner's timing model and SPEF come from a
session that loads that corner alone, because with several corners loaded the
fast model takes the slow clock-to-output and hides hold misses at the chip
level.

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
     - Routed netlist without taps and fill
   * - ``seamount_slow.lib``, ``_typical``, ``_fast``
     - Timing models at SS, TT and FF, from the functional SDC
   * - ``seamount_slow.spef``, ``_typical``, ``_fast``
     - Extracted parasitics, written in the same session as each model
   * - ``seamount_slow.sdc``, ``_typical``, ``_fast``
     - The functional constraints as the flow read them

The timing models leave out the input driver that the block's own SDC sets
(``BUFx4_ASAP7_75t_L``), because the chip level times its real driver and
would otherwise count one twice. Paths into and out of the SRAMs rest on the
fakeram views, which exist at the typical corner only and carry derates of
10%, so every figure through a macro is an estimate.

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
about 0.6% on each rail, which is the block's share of the drop; the chip
grid's drop above M7 adds to it.

Clocks and ports
----------------

The core clock arrives at the flops and SRAM clock pins about 262 ps after
the ``clk`` pin at SS (192 ps at TT, 152 ps at FF), with under 30 ps of skew,
and ``host_clk`` about 72 ps after its pin at SS. The neighbours that share
flop-to-flop paths with this block, the market-data decoder and the strategy
unit, balance their own trees to the same insertion. The port budgets count
from the mean arrival at the block's registers, so each neighbour gets the
rest of the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Inside the block
     - Left to the neighbour
   * - ``upd_*``, in and out
     - 45% of the ``clk`` period
     - 55%
   * - ``quote_*``, in and out
     - 40% of the ``clk`` period
     - 60%
   * - ``host_*``, in and out
     - 1,000 ps
     - 1,500 ps of the 2,500 ps ``host_clk`` period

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
case analysis, and the shift SDC at 1. ``make signoff`` shifts a random pattern through every chain of the
routed netlist.
