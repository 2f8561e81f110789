Synthesis threshold mix
=======================

Synthesis takes its logic cells from both the LVT and the SLVT libraries, and
the specification caps SLVT at 32% of the cells. The first synthesis of the
full RTL (all units, two pricing lanes, commit e35802e) put 31.8% of the
standard cells in SLVT. That met the cap with nothing to spare, and the 900 MHz
timing ECO will want to swap more cells to SLVT.

We raised the price that synthesis puts on SLVT leakage and synthesized the same
RTL three times at 1149 ps. The estimated slack is synthesis's own estimate of
the layout (wires, clock tree, port buffers). The ideal-clock slack uses wires by
fan-out and no repair, so it reads worse than the placed design will.

.. list-table::
   :header-rows: 1

   * - SLVT leakage price
     - Cells
     - SLVT share
     - Estimated slack at 1149 ps
     - Ideal-clock WNS at 1149 ps
     - Ideal-clock WNS at 1111 ps
   * - 4% (default)
     - 82,645
     - 31.8%
     - +33 ps
     - -129.2 ps
     - -167.2 ps
   * - 8%
     - 82,465
     - 23.3%
     - +1 ps
     - -147.9 ps
     - -185.9 ps
   * - 15%
     - 83,189
     - 15.2%
     - +6 ps
     - -116.0 ps
     - -154.0 ps

The differences in slack are within the spread that any small change gives, so
we took 15%, which halves the SLVT share for 0.7% more cells. The next commit
of the RTL (0a4c9bb) synthesized at 15% gave 81,059 cells, 15.5% of them SLVT,
and an estimated slack of +19 ps.

Not checked here: the SLVT share after placement and repair, which the layout
reports.
