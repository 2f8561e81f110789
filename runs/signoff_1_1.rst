Both revisions of release 1.1 from a clean checkout
===================================================

A fresh clone of commit 0de5520, with an empty build folder and only PATH,
HOME and TERM set, ran ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record``. It exited 0 after 4,234 s (70.6 minutes). It ran
the four-state reset check once (399 samples), rebuilt synthesis and the
frozen base layout, which came out with digest f205536a... again, and then
the shared round ``shared1`` and round 1, the hand-off views of both
revisions, the scan shift of both routed netlists and both whole sign-off
runs::

    SIGNOFF PASS seamount: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS seamount-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``
instead of comparing with it. The new ``frozen`` table of the base
configuration passed (6 of 6: logic, clock tree, ports, pins, pin order and
outline unchanged since the frozen base), as did both configurations' hold
goal. ``routing``, ``drc`` and ``lvs`` passed on both layouts, the first
with new cells and rerouted nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - 870 MHz, release 1.0
     - 870 MHz, this run
     - 900 MHz, release 1.0
     - 900 MHz, this run
   * - Setup at SS
     - +39.28 ps
     - +39.16 ps
     - +15.65 ps
     - +15.65 ps
   * - Hold at FF
     - +4.40 ps
     - +12.09 ps
     - +4.40 ps
     - +12.09 ps
   * - Power on the workload, TT
     - 61.35 mW
     - 61.35 mW
     - 62.60 mW
     - 62.60 mW
   * - Static IR drop, worst rail
     - 0.63%
     - 0.63%
     - 0.65%
     - 0.65%
   * - Cell area
     - 9,135.4 um2
     - 9,137.6 um2
     - 9,135.4 um2
     - 9,137.6 um2
   * - Touched share
     - none
     - 0.063% (38)
     - 0.010% (6)
     - 0.073% (44)

The release 1.0 figures are those of ``runs/signoff.csv`` before this run,
whose rows it renewed. The own checks beside the runs all passed: clock
insertion and skew at SS unchanged on both layouts (261.7 ps and 28.8 ps),
SLVT 12.7%, utilization 55.4%, 11,271 sequential cells, 11,200 flops shifting
on their eight chains in both routed netlists, and both revisions' views read
back with ``PASS 0 misses``.
