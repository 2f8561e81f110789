Release 1.0
===========

Release 1.0 is commit 80b6dda. We cloned it into a fresh folder with an
empty build folder and ran one ``make signoff THREADS=4 SIGNOFF_JOBS=8`` in
a shell with only ``PATH``, ``HOME`` and ``TERM`` set. It rebuilt
synthesis, the base layout to the GDS, the base's views and own checks and
its whole sign-off run, then ECO round 1 on that layout, the ECO revision's
views and own checks and its whole sign-off run. It exited 0 after 67
minutes 42 seconds. The sign-off runs used eight jobs each, against four in
the run of e8b47ed (146 minutes), and took 28 and 31 minutes against about
65 to 70 each there, which accounts for most of the difference.

After that, ``signoff run --release`` ran once on each configuration in the
same folder, each with its own ``--out`` and eight jobs, one after the other:

.. code-block:: text

   signoff run signoff/seamount.toml -D flow_dir=build/flow -D synth_dir=build/synth/ \
       -j 8 --release --out build/signoff/release-seamount
   signoff run signoff/seamount_eco.toml -D flow_dir=build/flow -D synth_dir=build/synth/ \
       -D eco_def=build/eco/round1/eco.def -D eco_gds=build/eco/round1/seamount.gds \
       -j 8 --release --out build/signoff/release-seamount-eco

The sign-off command was version 1.6d. No file in the clone changed during
the runs (``git status`` was empty after them), so ``runs/signoff.csv`` was
compared, not written.

Rebuild
-------

The base's routed DEF came out with the frozen digest
(``f205536a33251e22e04fa19741fbb73a466c997c71ce62a4ee4debb9d0040661``), so
the ECO stage accepted it, and round 1 touched the six instances that
``eco/round1.touched`` lists::

   touched 6 of 55837 instances other than taps and fill: vt_swapped 6 resized 0 added 0 removed 0 moved 0
   sequential cells: 11271 before, 11271 after
   touched budget: 6 of 1802

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base, 870 MHz
     - ECO revision, 900 MHz
   * - Four-state reset simulation
     - RESET CHECK PASS, 399 samples
     - RESET CHECK PASS, 399 samples
   * - Hand-off views read back
     - PASS, 0 misses, 422 pins in every view
     - PASS, 0 misses, 422 pins in every view
   * - Scan shift of the routed netlist
     - SCAN SHIFT PASS, 8 chains, 11,200 flops
     - SCAN SHIFT PASS, 8 chains, 11,200 flops
   * - Clock insertion and skew on extracted wires, ``clk`` at SS, TT, FF
     - PASS, 261.7, 191.7, 151.8 ps mean, skew 28.8, 20.9, 19.8 ps
     - PASS, the same figures
   * - SLVT share and utilization
     - 12.7% (7,077 cells), 55.4%
     - 12.7% (7,083 cells), 55.4%
   * - Round timing at 1111 ps in the flow
     - not applicable
     - setup +6.10 ps at SS, hold +7.91 ps at FF (func)

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Base, ``signoff/seamount.toml``
     - ECO revision, ``signoff/seamount_eco.toml``
   * - Whole run in ``make signoff``
     - SIGNOFF PASS, 29 passed, 1,669 s
     - SIGNOFF PASS, 30 passed, 1,846 s
   * - ``--release``
     - SIGNOFF PASS, 29 passed, 1,922 s
     - SIGNOFF PASS, 30 passed, 2,046 s

Base revision with ``--release``::

   PASS  slack        36 of 36 items passed, 456 s
   PASS  rtl          7 of 7 items passed, 805 s
   PASS  gatesim      24 of 24 items passed, 1613 s
   PASS  ir           2 of 2 items passed, 1665 s
   PASS  drc          3 of 3 items passed, 1877 s
   PASS  mutants      2 of 2 items passed, 1905 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS seamount: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO revision with ``--release``::

   PASS  frozen       6 of 6 items passed, 472 s
   PASS  slack        36 of 36 items passed, 487 s
   PASS  rtl          7 of 7 items passed, 1215 s
   PASS  gatesim      24 of 24 items passed, 1625 s
   PASS  mutants      2 of 2 items passed, 1820 s
   PASS  drc          3 of 3 items passed, 1865 s
   PASS  ir           2 of 2 items passed, 2026 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS seamount-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry ``release: true`` and an empty list of checks not run.
Each printed the same notes as the whole runs before it.

Figures
-------

Every figure that ``runs/signoff.csv`` holds came out equal to its row, to
the last digit written, in all four runs (19 rows for the base, 20 for the
ECO revision), and so did the README's figures. The record check, which the
run of e8b47ed had written rather than compared, passed in all four runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 870 MHz
     - ECO revision, 900 MHz
   * - Period
     - 1.149 ns
     - 1.111 ns
   * - Setup slack, worst over modes and corners
     - +39.3 ps
     - +15.6 ps
   * - Hold slack, worst over modes and corners
     - +4.4 ps
     - +4.4 ps
   * - Frozen check: added, removed, resized, moved, nets rerouted
     - not applicable
     - 0, 0, 6, 0, 0
   * - Power on the workload (TT)
     - 61.4 mW at 1149 ps
     - 62.6 mW at 1111 ps
   * - IR drop, worst rail (estimate)
     - 0.63% (4.4 mV)
     - 0.65% (4.5 mV)
   * - Standard cells, cell area, utilization
     - 55,825, 9,135 um2, 55.4%
     - 55,825, 9,135 um2, 55.4%
   * - Signal wire
     - 467,635 um
     - 467,635 um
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
rest on typical-only fakeram views and are estimates, the DRC deck ran on 72
of 360 windows, LVS traced metal to the cells' pins without devices, 1,571
of 34,952 compare points rest on 20,000 random cycles, and two control
mutants survive. Those two are proved equivalent with one lane by
``make proofs``, which sign-off does not read. In the same clone, while the
ECO revision's release run went on, ``make proofs`` passed all six tasks in
86 s and ``make proofs-self-test`` saw both of its tasks fail, as they
must.
