Release 1.2
===========

Release 1.2 is commit 555163a. We cloned it into a fresh folder with an
empty build folder and ran one ``make signoff THREADS=4 SIGNOFF_JOBS=8``. It
ran the four-state reset check once, rebuilt synthesis and the frozen base
layout, then for each revision in turn its rounds, its hand-off views, its
own checks and its whole sign-off run: the 870 MHz revision (``shared1``),
the 900 MHz revision (``round1``) and the 950 MHz speed grade (``speed1`` to
``speed5``). It exited 0 after 5,644 s (94.1 minutes), with SIGNOFF PASS on
all three configurations.

After that, ``signoff run --release`` ran once on each configuration in the
same folder, each with its own ``--out`` and eight jobs, one after the other:

.. code-block:: text

   signoff run signoff/seamount.toml -D flow_dir=build/flow -D synth_dir=build/synth/ \
       -D base_def=build/eco/shared1/eco.def -D base_gds=build/eco/shared1/seamount.gds \
       -j 8 --release --out build/signoff/release-seamount
   signoff run signoff/seamount_eco.toml -D flow_dir=build/flow -D synth_dir=build/synth/ \
       -D eco_def=build/eco/round1/eco.def -D eco_gds=build/eco/round1/seamount.gds \
       -j 8 --release --out build/signoff/release-seamount-eco
   signoff run signoff/seamount_950.toml -D flow_dir=build/flow -D synth_dir=build/synth/ \
       -D grade_def=build/eco/speed5/eco.def -D grade_gds=build/eco/speed5/seamount.gds \
       -j 8 --release --out build/signoff/release-seamount-950

The sign-off command was version 1.6d. No file in the clone changed during
the runs (``git status`` was empty after them), so ``runs/signoff.csv`` was
compared, not written.

Rebuild
-------

Every layout came out with the digest of the build where it was made: the
frozen base f205536a..., ``shared1`` 5c5c32d3... and ``round1`` 648a02f9...
(release 1.1's), then ``speed1`` e0cebde1..., ``speed2`` 844bc0e2...,
``speed3`` 0ddb2f7b..., ``speed4`` c9c5e5c5... and ``speed5`` 4df0a275...,
the layout that the speed grade's sign-off in its own build had passed.
Each round's layout compared with its start::

   speed1  touched 428 (vt_swapped 428)             nets changed 0              clock nets changed 0  PASS
   speed2  touched 123 (vt_swapped 123)             nets changed 0              clock nets changed 0  PASS
   speed3  touched 48 (vt_swapped 48)               nets changed 0              clock nets changed 0  PASS
   speed4  touched 14 (vt_swapped 10, resized 4)    nets changed 9, all touched  clock nets changed 0  PASS
   speed5  touched 6 (resized 3, moved 3)           nets changed 13, all touched clock nets changed 0  PASS
   touched 662 of 55837 instances other than taps and fill: vt_swapped 614 resized 7 added 38 removed 0 moved 3
   touched budget, distinct instances: 662 of 1622
   touched budget, kinds added up: 662 of 1622

``shared1`` and ``round1`` compared as in release 1.1 (76 nets of touched
cells and the 2 listed nets rerouted in ``shared1``, none in ``round1``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - 870 MHz
     - 900 MHz
     - 950 MHz
   * - Four-state reset simulation (once for all)
     - RESET CHECK PASS, 399 samples
     - the same run
     - the same run
   * - Hand-off views read back
     - PASS, 0 misses
     - PASS, 0 misses
     - PASS, 0 misses
   * - Scan shift of the routed netlist
     - SCAN SHIFT PASS
     - SCAN SHIFT PASS
     - SCAN SHIFT PASS
   * - Clock insertion and skew on extracted wires, each round
     - PASS, 261.7 ps and 28.8 ps at SS
     - PASS, the same
     - PASS, 261.7 ps and 28.7 ps
   * - SLVT share, utilization, sequential cells
     - 12.7%, 55.4%, 11,271
     - 12.7%, 55.4%, 11,271
     - 13.8%, 55.4%, 11,271
   * - Touched union against the budget, both counts
     - 38 of 1,802
     - 44 of 1,802
     - 662 of 1,622

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - 870 MHz
     - 900 MHz
     - 950 MHz
   * - ``make signoff``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - ``--release``
     - SIGNOFF PASS, 30 passed, 1,515 s
     - SIGNOFF PASS, 30 passed, 1,459 s
     - SIGNOFF PASS, 30 passed, 1,571 s

Each release report says ``release: true`` and lists nothing as not run.
Antenna, rebuilt views, levels and faults had nothing to judge in every run
(N/A with the reason), as in release 1.1. The release runs' figures equal the
``make signoff`` runs' to the last digit::

   SIGNOFF PASS seamount: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS seamount-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS seamount-950: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

Every figure of the three whole runs equals ``runs/signoff.csv`` and the
README's table: the record check passed in each (22 items).

.. list-table::
   :header-rows: 1

   * - Figure
     - 870 MHz
     - 900 MHz
     - 950 MHz
   * - Period, setup at SS
     - 1149 ps, +39.16 ps
     - 1111 ps, +15.65 ps
     - 1052 ps, +1.47 ps
   * - Hold at FF
     - +12.09 ps
     - +12.09 ps
     - +10.87 ps
   * - Clock latency and skew (sign-off)
     - 246.9 ps, 23.9 ps
     - 246.9 ps, 23.9 ps
     - 246.9 ps, 23.9 ps
   * - Power on the workload, TT
     - 61.35 mW
     - 62.60 mW
     - 64.75 mW
   * - IR drop, worst rail
     - 0.632%
     - 0.647%
     - 0.671%
   * - Touched share (sign-off)
     - 0.063%
     - 0.073%
     - 1.102%

What was not run: the clone's run used this session's environment rather
than an emptied one, and no second clean run of a later commit was made.
Commits after 555163a change records and documents, and drop an unused
variable from the sizing trial, which no round is rebuilt with.
