Release 2.1
===========

Release 2.1 adds the two-lane derivative's 900 MHz revision ``seamount2-eco`` to release
2.0. Its run is one ``make release`` in a fresh clone of the release commit with an empty
build folder: every layout is rebuilt to its digest, every configuration's own checks run
again, ``flow/release_compare.py`` shows that nothing the four earlier configurations' verdicts
rest on changed since release 2.0 (commit 252a3a6), and only the new revision is signed off,
alone, with its stand-in. The new revision's sign-off in this run carries ``--record``, so it is
also the whole run whose figures the README gives.

Expected time
-------------

Written before the run, from the runs that measured each part:

.. list-table::
   :header-rows: 1

   * - Part
     - Measured
     - Expected
   * - Reset check; the block's synthesis, frozen base, all rounds, views and own checks,
       without sign-off
     - in release 2.0's run, 14:37 to 14:49 for synthesis to the base views and scan check,
       about 4 minutes for round 1 and its views, about 15 for the speed grade's five rounds
       and views
     - 30 to 40 minutes
   * - The derivative's synthesis and flow to its GDS, its views and own checks without the
       gate-level runs
     - 6 minutes and 8 minutes in release 2.0's run
     - 14 minutes
   * - The comparison with release 2.0 and its self-test
     - 35 seconds each on the cached build
     - 2 minutes
   * - The new revision's two rounds and their checks
     - about 1 minute to apply each round and 3 to check it
     - 8 minutes
   * - Its whole sign-off, six jobs, alone
     - none of this configuration yet; the derivative's took 55 minutes (freeze run and
       release 2.0), and its gate-level part alone took 12.7 minutes for this revision
     - 55 to 60 minutes
   * - Its views and own checks without the stand-in
     - views 44 seconds, pins under a minute, scan shift about 3 minutes, reset 1 minute
     - 6 minutes
   * - The stand-in: 12 runs on the hand-off netlist, four at a time
     - from X about 10 seconds each; the two-state runs took 13.7 minutes (``cases`` from a
       random start, two at a time beside other runs); release 2.0's 24 runs took 61 minutes
     - 30 to 35 minutes
   * - Total
     -
     - 2.4 to 2.8 hours

``make signoff`` of all five configurations has not been run whole. Summed from release 2.0's
``make signoff`` (4 hours 9 minutes, of which the first 25 minutes shared the machine with a
CI run) and the new revision's parts above (about 100 minutes), it would take about 5.5 to 5.8
hours.

First attempt
-------------

The first run, of commit eb6c57d from 20:50, rebuilt every layout of the block and the
derivative in 32 minutes, and every input that the four earlier configurations' sign-off runs
read in release 2.0 came out with its digest (GDS files compared with their dates zeroed). The
comparison then failed on one source that all four name, the specification:

.. code-block:: text

   seamount (signoff/seamount.toml, step signoff-run-base)
     inputs that sign-off read: 40 compared
     sources the configuration names: 22 compared
     pending rows: 0 compared
     make -n signoff-run-base: 34 lines, the same
     DIFFERS source doc/plan.rst differs from the earlier release's commit
   ...
   FAIL: 4 differences; these configurations need a sign-off run of their own

That commit had added a section on the derivative at 900 MHz to the plan. We stopped the run,
took the section out again (commit 20db684; the rounds' rules stay in the rounds' record and
the integration notes), and started the release run afresh from a new clone, rather than
signing the four configurations off again.

Run
---

The release commit is 20db684. We cloned it into a fresh folder with an empty build folder and
ran ``make release`` with only ``PATH``, ``HOME`` and ``TERM`` set, from 21:22:48. A CI run of a
clean clone of commit eb6c57d had ended before it started (13 of 13 steps passed in 21.6
minutes). The sign-off command was version 1.6d.

.. list-table::
   :header-rows: 1

   * - Part
     - Expected
     - Took
   * - Reset check; the block's synthesis, frozen base, all rounds, views and own checks
     - 30 to 40 minutes
     - 23 minutes (21:22:48 to 21:46)
   * - The derivative's synthesis and flow to its GDS, its views and own checks
     - 14 minutes
     - 5 minutes (to 21:51:02)
   * - The comparison and its self-test
     - 2 minutes
     - 1.1 minutes (to 21:52:08)
   * - The new revision's two rounds and their checks
     - 8 minutes
     - 7 minutes (to 21:59:08)
   * - Its whole sign-off, six jobs, alone
     - 55 to 60 minutes
     - 47.6 minutes (2,856 seconds)
   * - Its views and own checks without the stand-in
     - 6 minutes
     - 1.4 minutes (reset, views read back, pins, scan shift; to 22:48:05)
   * - The stand-in
     - 30 to 35 minutes
     - 34.4 minutes (to 23:22:28)
   * - Total
     - 2.4 to 2.8 hours
     - 2 hours 0 minutes, exit 0 at 23:22:28

Rebuild
-------

Every layout came out with its digest: the block's synthesized netlist 08e271d0..., frozen
base f205536a..., ``shared1`` 5c5c32d3..., ``round1`` 648a02f9..., ``speed1`` to ``speed5``
e0cebde1..., 844bc0e2..., 0ddb2f7b..., c9c5e5c5... and 4df0a275..., the derivative's
synthesized netlist 45f4868b... and routed hold stage 8168f1d3..., and the new rounds ``dual1``
ee4a3e2a... and ``dual2`` 4626f2b0..., the digests of the builds where they were made. Every
own check passed: the reset check, the views of all five configurations read back, the scan
shift of every routed netlist, the pins of both derivatives against the block's abstract,
SLVT share and utilization, the clock checks, and every round's touched list, layout
comparison and clock-pin count.

Comparison with release 2.0
---------------------------

The self-test fed the comparison release 2.0's list with one DEF digest changed, and it
failed as it must. The comparison itself then passed on every configuration:

.. code-block:: text

   signoff version here: 1.6d; lock: LOCK PASS

   seamount (signoff/seamount.toml, step signoff-run-base)
     inputs that sign-off read: 40 compared
     sources the configuration names: 22 compared
     pending rows: 0 compared
     make -n signoff-run-base: 34 lines, the same
   ...
   seamount2 (signoff/seamount2.toml, step seamount2-signoff-run-derivative)
     inputs that sign-off read: 39 compared
     sources the configuration names: 22 compared
     pending rows: 8 compared
     make -n seamount2-signoff-run-derivative: 35 lines, the same

   PASS: nothing that these configurations' verdicts rest on changed

``make -n`` of the block's round, view and sign-off targets with their own checks (``eco-950``,
``handoff``, ``signoff-base``, ``signoff-eco``, ``signoff-950``) was also the same in clean
copies of 252a3a6 and of the release commit. So the verdicts of release 2.0 stand for the four
earlier configurations: SIGNOFF PASS with the release bars for ``seamount``, ``seamount-eco``
and ``seamount-950``, SIGNOFF OPEN on its gate-level rows for ``seamount2``
(``runs/release_2_0.rst``). The stand-in's runs on the derivative's netlists, which are
release 2.0's files, were not repeated.

The new revision
----------------

Its whole sign-off ran alone with six jobs and ``--record``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 506 s
   PASS  slack        36 of 36 items passed, 902 s
   OPEN  gatesim      16 of 24 items passed, 2386 s
   PASS  drc          3 of 3 items passed, 2856 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN seamount2-eco (not signed off): 28 passed; open: gatesim; not applicable:
   antenna, rebuilt, levels, faults, record

The eight open items are the eight ``seamount2-eco`` rows of ``signoff/pending``, which the
``--only gatesim`` run before the release showed failing. ``--record`` wrote the revision's
figures into ``runs/signoff.csv``, and the README's table gives them: setup +16.65 ps at
1111 ps, hold +10.43 ps at FF in both modes, 65.91 mW on the workload, IR drop 0.70% (an
estimate), 0.15% of instances touched, utilization 56.3%. These equal the rows that the run
wrote (``setup_slack_ns`` 0.016652, ``hold_slack_ns`` 0.010429, ``power_mw`` 65.9135,
``eco_touched_pct`` 0.15128) and the README's figures, rounded to a tenth. The release bars were not given,
since they admit nothing open. **The revision is not signed off.**

The stand-in then ran the four runs that sign-off's gate-level simulation fails on the
revision's hand-off netlist, from X, all ones and a random start, four at a time. All 12
passed:

.. list-table::
   :header-rows: 1

   * - Run
     - From X
     - From all ones
     - From a random start
   * - ``cases``
     - pass, 11 s
     - pass, 1,177 s
     - pass, 1,022 s
   * - ``random``, seed 1
     - pass, 6 s
     - pass, 926 s
     - pass, 1,054 s
   * - ``random``, seed 2
     - pass, 5 s
     - pass, 1,075 s
     - pass, 1,041 s
   * - ``conflicts``
     - pass, 17 s
     - pass, 606 s
     - pass, 598 s

The synthesized netlist's runs are the derivative's, on the same file, and were not repeated.

Memory and time
---------------

The peak of used memory was 36.4 GB, at 23:11 during the stand-in's second set of four
two-state runs; the whole sign-off stayed below it. The run took 2 hours against the 2.4 to
2.8 hours expected: the block's rebuild took 23 minutes against 30 to 40, since nothing else
ran beside it, the derivative's flow 5 against 14, and the sign-off 47.6 minutes against 55 to
60. With these parts, ``make signoff`` of all five configurations would take release 2.0's
4 hours 9 minutes plus about 1.5 hours for the new revision, about 5.6 hours; it has not been
run whole.
