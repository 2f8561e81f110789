Release 2.0
===========

Release 2.0 holds the three revisions of release 1.2 and the two-lane derivative
``seamount2`` at its netlist freeze. Its run is one ``make signoff``, without thread or job
settings, in a fresh clone of the release commit with an empty build folder.

Expected time
-------------

Written before the run, from the runs that measured each part:

.. list-table::
   :header-rows: 1

   * - Part
     - Measured
     - Expected
   * - The three revisions: reset check, synthesis, frozen base, rounds, views, own checks
       and three whole sign-off runs with eight jobs (now with the release bars)
     - 94 minutes in release 1.2's ``make signoff``
     - 95 to 105 minutes
   * - The derivative's synthesis and flow from an empty build to the GDS, 8 threads
     - floorplan to the routed hold stage 6.8 minutes beside other runs, synthesis about
       2 minutes, GDS 2 minutes
     - 12 minutes
   * - The derivative's whole sign-off, six jobs
     - 55 minutes at 7bd20bf
     - 55 minutes
   * - The derivative's own checks without the gate-level runs (reset, views, scan shift,
       cells, clock)
     - about 8 minutes
     - 8 minutes
   * - The gate-level stand-in, 24 runs four at a time
     - measured at 7bd20bf beside the release run's start (below)
     - 30 to 45 minutes
   * - Total
     -
     - 3.3 to 3.7 hours

Run
---

The release commit is 252a3a6. We cloned it into a fresh folder with an empty build folder
and ran ``make signoff`` with only ``PATH``, ``HOME`` and ``TERM`` set, from 14:37. It ran the
four-state reset check once, rebuilt synthesis and the frozen base layout, then for each
revision in turn its rounds, its hand-off views, its own checks and its whole sign-off run
with the release bars and eight jobs; then the derivative from synthesis to its routed hold
stage and GDS, its whole sign-off alone with six jobs, and its own checks. The sign-off
command was version 1.6d.

For its first 25 minutes the run shared the machine with the last gate-level runs of the
freeze build (four at a time) and with a CI run of a clean clone, which slowed the block's
part and set the peak of used memory, 32.2 GB at 14:43. No new peak came after them.

.. code-block:: text

   SIGNOFF PASS seamount: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS seamount-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS seamount-950: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each of the three reports carries ``release: true``. The three revisions took 131 minutes
from the start to the end of the speed grade's sign-off, against the 95 to 105 expected; the
overlap above accounts for most of the difference.

Rebuild
-------

Every layout came out with its release 1.2 digest: the one-lane synthesized netlist
08e271d0..., the frozen base f205536a..., ``shared1`` 5c5c32d3..., ``round1`` 648a02f9...,
``speed1`` e0cebde1..., ``speed2`` 844bc0e2..., ``speed3`` 0ddb2f7b..., ``speed4``
c9c5e5c5... and ``speed5`` 4df0a275.... The derivative was synthesized in under a minute,
placed, routed and repaired to its routed hold stage in 2.7 minutes and merged into its GDS
in 1.6 minutes. Its routed DEF came out with the netlist freeze's digest
8168f1d37b7688e9ca83c2ca0c63401472532cad5f763668c101e1a9f8088cdd, which make checks before
the derivative's sign-off reads it.

Figures of the three revisions
------------------------------

Every figure equals the README's table and ``runs/signoff.csv``, which sign-off's record check
compared in each run (``record`` passed in all three):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 870 MHz
     - ECO revision, 900 MHz
     - Speed grade, 950 MHz
   * - Setup at SS
     - +39.2 ps at 1149 ps
     - +15.6 ps at 1111 ps
     - +1.5 ps at 1052 ps
   * - Hold at FF
     - +12.1 ps
     - +12.1 ps
     - +10.9 ps
   * - Power on the workload, TT
     - 61.35 mW
     - 62.60 mW
     - 64.75 mW
   * - Static IR drop, worst rail (estimate)
     - 0.63%
     - 0.65%
     - 0.67%
   * - Utilization, SLVT share (own checks)
     - 55.4%, 12.7%
     - 55.4%, 12.7%
     - 55.4%, 13.8%

The derivative
--------------

The derivative's sign-off ran alone with its six pinned jobs, without the release bars, which
admit nothing open. It took 55 minutes and gave the freeze run's verdict and figures again:

.. code-block:: text

   OPEN  gatesim      16 of 24 items passed, 2878 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN seamount2 (not signed off): 28 passed; open: gatesim; not applicable: frozen,
   antenna, rebuilt, levels, faults

The eight open items are the eight ``tool:`` rows of ``signoff/pending``
(``runs/seamount2_gatesim.rst``). The record check compared its 20 figures with
``runs/signoff.csv`` and found them equal: setup +24.1 ps at 1149 ps, hold +13.3 ps at FF,
64.57 mW on the workload, IR drop 0.68% (an estimate), utilization 56.3%. **The derivative is
not signed off.**

Its own checks passed in the same run: the reset check with two lanes (399 samples), the
views read back (every pin, every arc within 5 ps), the scan shift of all eight chains,
SLVT 7.8% and utilization 56.3%, and the clock check.

The gate-level stand-in then ran the four runs that sign-off's gate-level simulation fails, on
the synthesized and the hand-off netlist, from X, all ones and a random start, four at a time.
All 24 passed:

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized: X, ones, random
     - Hand-off netlist: X, ones, random
   * - ``cases``
     - 11 s, 569 s, 587 s
     - 9 s, 1,321 s, 1,304 s
   * - ``random``, seed 1
     - 7 s, 792 s, 580 s
     - 6 s, 1,128 s, 1,087 s
   * - ``random``, seed 2
     - 4 s, 603 s, 610 s
     - 7 s, 1,089 s, 1,065 s
   * - ``conflicts``
     - 5 s, 417 s, 315 s
     - 6 s, 693 s, 677 s

They took 61 minutes, 22 on the synthesized netlist and 39 on the hand-off netlist, whose
two-state runs took about 10 GB each. Used memory peaked at 40.3 GB in them, above the 32.2 GB
of the first half hour; four at a time is the most that the machine holds.

Time
----

``make signoff`` exited 0 after 4 hours 9 minutes (``git status`` was empty afterwards):

.. list-table::
   :header-rows: 1

   * - Part
     - Expected
     - Taken
   * - The three revisions
     - 95 to 105 minutes
     - 131 minutes, the first 25 beside other runs
   * - The derivative's synthesis, flow and GDS
     - 12 minutes
     - 5 minutes
   * - The derivative's whole sign-off
     - 55 minutes
     - 55 minutes
   * - Its own checks before the gate-level runs
     - 8 minutes
     - 2 minutes
   * - The gate-level stand-in
     - 30 to 45 minutes
     - 61 minutes
   * - Total
     - 3.3 to 3.7 hours
     - 4.15 hours

Not covered: the release commit lacks the check of the derivative's pins against the block's
abstract, which main added afterwards (it passed on the same layout before the release); the
derivative's sign-off is not ``--release``, since its gate-level rows are open; the SRAM
figures rest on the typical-only fakeram views, as in release 1.2.
