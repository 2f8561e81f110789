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
