Base revision sign-off from a clean checkout
============================================

Two whole runs were made from fresh clones of the repository, each with an
empty build folder, on the frozen RTL (commit d25ff02) and the fixed outline.

- Commit 9aa1131, before the scan reorder: one ``make signoff
  SIGNOFF_FLAGS=--record THREADS=8`` built synthesis, floorplan, scan,
  placement, clock trees, routing, fill, the GDS and the hand-off views, ran
  the own checks and the whole ``signoff`` run, in 58 minutes 38 seconds. The
  clone had no copy of the locked limits beside it, so the lock check was not
  applicable there. It gave SIGNOFF PASS.
- Commit d0a2e0f, with the scan reorder (`Scan order by clock leaf
  <scan_reorder.rst>`_): ``make route gds handoff`` (11 minutes) and then
  ``make signoff SIGNOFF_FLAGS=--record`` (49 minutes, the own checks and the
  whole run), both with the default 4 threads. This run compared the locked
  limits and is the one recorded in ``runs/signoff.csv``.

Commit 285c1d9 later reorganized the flow scripts without changing what they
do. Rerun from the same detailed placement through routing and the hand-off
views, it gave the same scan reorder report, routed timing, clock reports and
timing models as d0a2e0f. The whole sign-off was not rerun on it.

Verdict of the recorded run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 446 s
    PASS  lvs          7 of 7 items passed, 470 s
    PASS  electrical   13 of 13 items passed, 1080 s
    PASS  slack        36 of 36 items passed, 1083 s
    PASS  clocks       16 of 16 items passed, 1717 s
    PASS  ir           2 of 2 items passed, 2346 s
    PASS  gatesim      24 of 24 items passed, 2358 s
    PASS  drc          3 of 3 items passed, 2850 s
    PASS  mutants      2 of 2 items passed, 2918 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS seamount: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks in ``make signoff`` passed on the same build: the four-state
reset simulation (399 samples, no unknown control output), the scan shift of
the routed netlist (8 chains, 11,200 flops), the clock check on extracted
wires at SS, TT and FF, and the SLVT and utilization check.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 9aa1131
     - d0a2e0f, recorded
   * - Setup slack, all modes and corners
     - +42.5 ps
     - +39.3 ps
   * - Hold slack, all modes and corners (FF)
     - +3.7 ps
     - +4.4 ps
   * - Standard cells placed, taps and fill left out
     - 61,521
     - 55,825
   * - Cell area, standard cells
     - 9,599 um2
     - 9,135 um2
   * - Utilization
     - 56.8%
     - 55.4%
   * - Signal wire
     - 464,621 um
     - 467,635 um
   * - Power on the workload (TT)
     - 61.3 mW
     - 61.4 mW
   * - IR drop, worst rail
     - 0.63% (4.4 mV)
     - 0.63% (4.4 mV)
   * - ``clk`` mean arrival at SS, skew, clock slew
     - 247.6 ps, 26.1 ps, 36.3 ps
     - 246.9 ps, 23.9 ps, 36.3 ps
   * - DRC beyond the stock rules
     - 0
     - 0
   * - Coverage, lines and branches
     - 99.4%, 98.6%
     - 99.4%, 98.6%
   * - Mutants, all and control
     - 100%, 90%
     - 100%, 90%

What these figures leave out
----------------------------

Sign-off printed these notes, which bound the results:

- Paths that touch the SRAMs, and the power and IR drop, rest on the fakeram
  views, which are typical only, so those figures are estimates.
- One set of RC rules serves the slow and the fast corner.
- The IR drop is static, fed over the 22 M7 pin shapes of each rail.
- The DRC deck ran on 72 of the die's 360 windows of 10 um, and the SRAMs are
  black boxes in DRC and LVS. ASAP7 has no LVS deck, so LVS traced the metal
  to the cells' pins and extracted no device.
- Equivalence and the RTL comparison hold ``scan_en`` at 0 and leave out
  ``scan_out``. In the RTL comparison, 1,571 of 34,952 compare points rest on
  20,000 random cycles rather than a proof.
- The activity for power comes from a simulation without cell delays.
- The two surviving control mutants are the ones judged equivalent with one
  lane in the plan's Verification section; that judgement rests on
  simulation, not on a proof.
- The record check compares nothing yet: this run wrote the figures that the
  next whole run is held to.
