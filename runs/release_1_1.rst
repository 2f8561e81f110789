Release 1.1
===========

Release 1.1 is commit 8d43c73. We cloned it into a fresh folder with an
empty build folder and ran one ``make signoff THREADS=4 SIGNOFF_JOBS=8`` in
a shell with only ``PATH``, ``HOME`` and ``TERM`` set. It ran the four-state
reset check once, rebuilt synthesis and the frozen base layout, the shared
round ``shared1`` (the 870 MHz revision) with its views and own checks and
its whole sign-off run, then round 1 (the 900 MHz revision) with its views
and own checks and its whole sign-off run. It exited 0 after 4,009 s
(66.8 minutes).

After that, ``signoff run --release`` ran once on each configuration in the
same folder, each with its own ``--out`` and eight jobs, one after the other:

.. code-block:: text

   signoff run signoff/seamount.toml -D flow_dir=build/flow -D synth_dir=build/synth/ \
       -D base_def=build/eco/shared1/eco.def -D base_gds=build/eco/shared1/seamount.gds \
       -j 8 --release --out build/signoff/release-seamount
   signoff run signoff/seamount_eco.toml -D flow_dir=build/flow -D synth_dir=build/synth/ \
       -D eco_def=build/eco/round1/eco.def -D eco_gds=build/eco/round1/seamount.gds \
       -j 8 --release --out build/signoff/release-seamount-eco

The sign-off command was version 1.6d. No file in the clone changed during
the runs (``git status`` was empty after them), so ``runs/signoff.csv`` was
compared, not written.

Rebuild
-------

The frozen base's routed DEF came out with its digest
(``f205536a33251e22e04fa19741fbb73a466c997c71ce62a4ee4debb9d0040661``) from an
empty build, as in the candidate run of 0de5520, so the SRAM model reaches
no frozen stage (DR-27). The rounds touched
the instances that their lists name::

   touched 38 of 55837 instances other than taps and fill: vt_swapped 0 resized 0 added 38 removed 0 moved 0
   touched 6 of 55875 instances other than taps and fill: vt_swapped 6 resized 0 added 0 removed 0 moved 0
   touched budget: 38 of 1802
   touched budget: 44 of 1802

and each round's layout compared with its start as in the candidate run
(``shared1``: no locked cell moved, 76 nets of touched cells and the 2
listed nets rerouted, no clock net changed; round 1: no net changed).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - 870 MHz revision
     - 900 MHz revision
   * - Four-state reset simulation (once for both)
     - RESET CHECK PASS, 399 samples
     - the same run
   * - Hand-off views read back
     - PASS, 0 misses, 422 pins in every view
     - PASS, 0 misses, 422 pins in every view
   * - Scan shift of the routed netlist
     - SCAN SHIFT PASS, 8 chains, 11,200 flops
     - SCAN SHIFT PASS, 8 chains, 11,200 flops
   * - Clock insertion and skew on extracted wires
     - PASS, ``clk`` 261.7 ps and 28.8 ps at SS
     - PASS, the same figures
   * - SLVT share, utilization, sequential cells
     - 12.7%, 55.4%, 11,271
     - 12.7%, 55.4%, 11,271
   * - Round timing in the flow, setup at SS and hold at FF
     - +32.70 ps at 1149 ps, -5.30 ps at 1111 ps; +11.71 ps
     - +6.10 ps at 1111 ps; +11.71 ps

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - 870 MHz, ``signoff/seamount.toml``
     - 900 MHz, ``signoff/seamount_eco.toml``
   * - Whole run in ``make signoff``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - ``--release``
     - SIGNOFF PASS, 30 passed, 1,693 s
     - SIGNOFF PASS, 30 passed, 1,676 s

870 MHz revision with ``--release``::

   PASS  frozen       6 of 6 items passed, 396 s
   PASS  slack        36 of 36 items passed, 496 s
   PASS  lvs          7 of 7 items passed, 570 s
   PASS  rtl          7 of 7 items passed, 1036 s
   PASS  routing      5 of 5 items passed, 1264 s
   PASS  gatesim      24 of 24 items passed, 1457 s
   PASS  ir           2 of 2 items passed, 1611 s
   PASS  drc          3 of 3 items passed, 1628 s
   PASS  mutants      2 of 2 items passed, 1674 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS seamount: 30 passed; not applicable: antenna, rebuilt, levels, faults

900 MHz revision with ``--release``::

   PASS  slack        36 of 36 items passed, 367 s
   PASS  frozen       6 of 6 items passed, 382 s
   PASS  lvs          7 of 7 items passed, 493 s
   PASS  routing      5 of 5 items passed, 936 s
   PASS  rtl          7 of 7 items passed, 1176 s
   PASS  gatesim      24 of 24 items passed, 1237 s
   PASS  drc          3 of 3 items passed, 1495 s
   PASS  mutants      2 of 2 items passed, 1523 s
   PASS  ir           2 of 2 items passed, 1659 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS seamount-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry ``release: true`` and an empty list of checks not run.
The base configuration now runs ``frozen`` too, which release 1.0 could not
apply to it, hence 30 checks where release 1.0 had 29.

Figures
-------

Every figure that ``runs/signoff.csv`` holds came out equal to its row in
all four runs (the record check passed 22 of 22 items in each), and so did
the README's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - 870 MHz revision
     - 900 MHz revision
   * - Period
     - 1.149 ns
     - 1.111 ns
   * - Setup slack, worst over modes and corners
     - +39.2 ps
     - +15.6 ps
   * - Hold slack, worst over modes and corners (goal +10 ps)
     - +12.1 ps
     - +12.1 ps
   * - Touched share of the frozen base (goal at most 3%)
     - 0.063% (38 added)
     - 0.073% (38 added, 6 Vt swaps)
   * - Power on the workload (TT)
     - 61.4 mW at 1149 ps
     - 62.6 mW at 1111 ps
   * - IR drop, worst rail (estimate)
     - 0.63% (4.4 mV)
     - 0.65% (4.5 mV)
   * - Standard cells, cell area, utilization
     - 55,863, 9,138 um2, 55.4%
     - 55,863, 9,138 um2, 55.4%
   * - Signal wire
     - 467,674 um
     - 467,674 um
   * - Mutants killed, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - DRC beyond the stock rules
     - 0 (72 of 360 windows)
     - 0 (72 of 360 windows)

What the release does not cover
-------------------------------

The release bars passed with nothing open, so ``signoff/pending`` stays
absent. The release runs repeat the notes of every earlier whole run, which
the README lists as known weaknesses: the SRAM timing, power and IR figures
rest on typical-only fakeram views scaled by the kit's cells and are
estimates, the DRC deck ran on 72 of 360 windows, LVS traced metal to the
cells' pins without devices, 1,571 of 34,952 compare points rest on random
cycles, and two control mutants survive (proved equivalent with one lane by
``make proofs``, which was not run again here since the RTL is unchanged).
Two signal nets that no touched cell drives were rerouted in ``shared1``,
which sign-off does not look for and ``eco/shared1.rerouted`` lists.
