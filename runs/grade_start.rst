Starting point of the 950 MHz speed grade
=========================================

Before any round the 900 MHz revision (round ``round1``, DEF digest
648a02f9...) was timed at 1052 ps in two ways:

- sign-off's timing: ``signoff run signoff/seamount_950.toml --only timing
  -D grade_def=build/eco/round1/eco.def -D grade_gds=build/eco/round1/seamount.gds
  -j 4 --out /var/cache/seamount/so950_start`` (18 minutes);
- the flow's timer, one session at SS with the speed grade's dump script
  (``make eco-grade-next ECO_NEXT=speed1``), once on the flow's own extraction
  and once on sign-off's SPEF from the run above.

Sign-off failed only its setup item::

    FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.043354 ns (at least 0), u_lane0.g_job_bank[1].contracts_q[4]$_DFF_P_/QN
          to u_lane0.g_leg[0].u_divider.g_stage[3].begin_remainder[12]$_DFF_P_/D;
          435 of 23431 endpoints miss, by 8.329 ns in all
    figures: period_ns=1.052 setup_slack_ns=-0.043354 hold_slack_ns=0.012088

.. list-table::
   :header-rows: 1

   * - Timing of the 900 MHz revision at 1052 ps
     - Setup, SS
     - TNS
     - Failing endpoints
     - Hold, FF
   * - Sign-off (``--only timing``)
     - -43.4 ps
     - -8,329 ps
     - 435
     - +12.1 ps
   * - Flow's timer on sign-off's SPEF
     - -46.0 ps
     - -8,858 ps
     - 460
     - +12.1 ps
   * - Flow's timer and extraction
     - -52.9 ps
     - -13,146 ps
     - 561
     - +11.7 ps

On the same SPEF the flow's timer reads setup 2.6 ps worse than sign-off and
hold the same, while the flow's own extraction reads setup 9.5 ps worse. The
rounds were therefore chosen on sign-off's SPEF and judged by sign-off's own
runs.

By class
--------

``eco/path_classes.py`` sorts the failing endpoints by the class of their
worst path. The cells are the distinct instances on the worst path to each
endpoint, and on its 20 worst paths as the chooser reads them.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst
     - TNS
     - Cells, worst path (LVT)
     - Cells, 20 paths (LVT)
   * - Lot-count divider (``u_divider``)
     - 154
     - -46.0 ps
     - -3,462 ps
     - 1,144 (592)
     - 2,376 (1,237)
   * - Weighted price (``term_q``)
     - 125
     - -43.4 ps
     - -2,033 ps
     - 130 (70)
     - 258 (183)
   * - Lot count into the level file (``count_q``)
     - 64
     - -42.8 ps
     - -2,043 ps
     - 197 (88)
     - 410 (232)
   * - Exact tick rounding (``u_rounder``)
     - 60
     - -39.5 ps
     - -871 ps
     - 282 (178)
     - 441 (274)
   * - Allocator step (``u_allocator``)
     - 38
     - -29.5 ps
     - -361 ps
     - 218 (89)
     - 482 (142)
   * - Trigger table read
     - 16
     - -11.9 ps
     - -57 ps
     - 85 (72)
     - 94 (81)
   * - Update port (``upd_valid``)
     - 1
     - -14.1 ps
     - -14 ps
     - 15 (13)
     - 15 (13)
   * - Other register paths
     - 2
     - -8.8 ps
     - -16 ps
     - 37 (33)
     - 61 (55)
   * - Bank reads through the crossbar, definition table reads, book bank
       reads and writes, SRAM inputs, quote port, scan
     - 0
     -
     -
     -
     -
   * - All
     - 460
     - -46.0 ps
     - -8,858 ps
     - 2,104 (1,133)
     - 4,125 (2,209)

Is 1052 ps within reach?
------------------------

Probably, but barely. The 1,133 LVT cells on the worst paths would fit in
the 1,578 instances that the speed grade's own rounds may touch, and the
SLVT share (12.7%) leaves room for about 10,000 more swaps. A swap saves about
18% of a cell's delay at SS (20% for a scan flop), and on most failing paths
swapping every LVT cell would recover more than the deficit. It would not on
15 paths, mostly the allocator's paths from ``read_bank_q``, which are SLVT
from end to end already and lose 41 ps to the frozen clock tree (launch at
267 ps, capture at 226 ps). What binds first:

- not the budget or the SLVT cap, but the allocator and divider paths that
  have no LVT cell left, where only sizing or buffering helps;
- hold at FF: the swaps speed the short paths through the same cells, and
  hold starts at +12.1 ps against the +10 ps floor;
- not the SRAM clock-to-output: the trigger table read misses by 11.9 ps,
  and no bank or definition read fails;
- not the ports: the update port misses by 14 ps at its 473 ps budget, a
  single path of 15 cells.
