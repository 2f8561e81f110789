Speed-grade rounds at 1052 ps
=============================

The 950 MHz revision is the 900 MHz revision (``round1``) after five own
rounds, ``speed1`` to ``speed5``, made in three attempts of different kinds.
Each round's change list names its generator and the sign-off SPEF it was
chosen on. Every figure below at SS and FF on "sign-off's SPEF" is the flow's
timer on the parasitics that a sign-off run extracted, which read setup about
3 ps worse than sign-off itself; the last row of each table is sign-off's own.

Attempt 1: Vt swaps weighed by endpoints (speed1 to speed3)
-----------------------------------------------------------

``eco/choose_speed.py`` reads the 20 worst paths to every endpoint under
+3 ps at SS (``eco/grade_dump.tcl``), and weighs each LVT cell by the
failing endpoints that it serves, each endpoint counting for at most its own
deficit. A cell's gain is its delay on the path times the library's SLVT
saving (18% for logic, 20% for a scan flop's clock to output). For hold it
traces, at FF in both modes on sign-off's SPEF, the worst hold path through
every candidate whose hold slack is under +40 ps, adds up the FF speed-ups
of all the cells it has picked on each such path, and refuses a cell that
would take any of them under +10 ps. Vt swaps keep every outline and wire,
so sign-off's SPEF of ``round1`` stays exact for these three rounds.

.. list-table::
   :header-rows: 1

   * - After
     - Swaps (flops)
     - Setup, SS
     - TNS
     - Failing endpoints
     - Hold, FF
     - Refused for hold
   * - ``round1`` (start)
     -
     - -46.0 ps
     - -8,858 ps
     - 460
     - +12.09 ps
     -
   * - ``speed1``
     - 428 (54)
     - -19.2 ps
     - -1,350 ps
     - 185
     - +10.86 ps
     - 8
   * - ``speed2``
     - 123 (16)
     - -10.1 ps
     - -228 ps
     - 57
     - +10.86 ps
     - 8
   * - ``speed3``
     - 48 (3)
     - -6.4 ps
     - -17.7 ps
     - 7
     - +10.86 ps
     - 4

The first round swapped mostly full adders (81), scan flops that launch the
failing paths (54), and AND, AO and OA gates. Hold lost 1.2 ps in it, on the
``contracts_q`` to ``contracts_x3_q`` and ``contracts_q`` shift paths of the
job banks, whose launch flops it swapped; the chooser then held every later
swap away from those paths. After ``speed3`` the chooser found 9 more swaps
and no cure for the rest: the three allocator paths from ``read_bank_q`` to
``step_sum`` were SLVT from end to end, and lost 41 ps to the frozen clock
tree (launch at 267 ps, capture at 226 ps). Attempt 1 ended at -6.4 ps.

Attempt 2: sizing by trial, cells grown in place (speed4)
---------------------------------------------------------

``eco/size_trial.tcl`` tries every cell on the 5 worst paths to each failing
endpoint at its SLVT twin and at each larger drive of its function (the
fractional drives stay barred, as in the flow), and each capture flop at its
SLVT twin. It times setup at SS and hold at FF after each trial on sign-off's
SPEF in one session, keeps the trial that lowers the endpoints' summed
deficit most without worsening the worst setup slack elsewhere or breaking
the hold floor, and repeats. A larger cell must fit at its own origin once
the fill is removed. The round resized 4 inverters and gates in place and
swapped 10 cells (3 of them capture flops of ``step_sum``).

This was the first round to resize cells. Legalization with every other
cell locked left all four where they stood, only the 9 nets of the touched
cells were rerouted, no clock net changed, and the router reported no
violation::

    changes: 10 Vt swaps, 4 resized, 0 buffers added, 0 moved
    [INFO DRT-0199]   Number of violations = 0.
    nets compared: 60065, changed: 9, of which connect to touched instances: 9
    clock nets compared: 660, changed: 0
    PASS

Attempt 2 ended at -2.45 ps on ``round1``'s SPEF, the allocator paths still
short.

Attempt 3: sizing with cells moved (speed5)
-------------------------------------------

The same trial, now allowed to shift up to three combinational neighbors in
the row (never a flop, tap or clock cell, nor beside a cell with a clock pin)
to make room for a larger cell. The first version of this round also shifted
``_066304_`` for ``rebuffer5465``, and the router then moved the via stack
of clock net ``clknet_0__012215_`` by 36 nm at a leaf buffer 7 um away. The
layout comparison failed on it, so the round was derived again with
``rebuffer5465`` left out (``GRADE_EXCLUDE``). The kept round resized 3
cells and shifted 3 neighbors by one to three sites::

    changes: 0 Vt swaps, 3 resized, 0 buffers added, 3 moved
    nets compared: 60065, changed: 13, of which connect to touched instances: 13
    clock nets compared: 660, changed: 0
    PASS

Earlier tries that moved the larger cells themselves to free sites up to
3 um and 10 um away lost 4 to 10 ps on the new wires, and one rerouted four
untouched nets; none of them was kept.

Result
------

Sign-off's timing of ``speed5`` at 1052 ps, the same in the ``--only
timing`` run and in the whole run with ``--record`` at commit e84b3b5,
which ended ``SIGNOFF PASS seamount-950: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record``::

    PASS  slack        36 of 36 items passed
    figures: period_ns=1.052 setup_slack_ns=0.001469 hold_slack_ns=0.010865

.. list-table::
   :header-rows: 1

   * - Worst five at SS, sign-off
     - Before (``round1``)
     - After (``speed5``)
   * - 1
     - -43.4 ps, ``contracts_q[4]`` to divider stage 3
     - +1.5 ps, ``read_bank_q`` to ``step_sum[48]``
   * - 2
     - -43.3 ps, ``tag_price_q`` to ``term_q[46]``
     - +3.3 ps, ``contracts_x3_q[0]`` to divider stage 2
   * - 3
     - -43.2 ps, ``job_leg_contracts[18]`` to divider stage 1
     - +3.4 ps, ``contracts_x3_q[0]`` to divider stage 2
   * - 4
     - -43.0 ps, ``contracts_q[35]`` to divider stage 2
     - +3.4 ps, ``level_index[3]`` to divider stage 1
   * - 5
     - -42.4 ps, ``tag_bank_q[1]`` to divider stage 2
     - +3.7 ps, ``tag_price_q`` to ``term_q[47]``

.. list-table::
   :header-rows: 1

   * - Worst five at FF, sign-off
     - Before (``round1``)
     - After (``speed5``)
   * - 1
     - +12.1 ps, ``contracts_q[33]`` to ``contracts_x3_q[37]``
     - +10.9 ps, ``contracts_q[43]`` to ``contracts_q[44]``
   * - 2
     - +12.1 ps, ``level_price[118]`` to ``tag_price_q``
     - +10.9 ps, ``contracts_x3_q[56]`` to ``contracts_x3_q[55]``
   * - 3
     - +12.1 ps, ``tag_price_q`` to ``term_q[47]``
     - +11.0 ps, ``job_leg_contracts[32]`` to ``contracts_x3_q[36]``
   * - 4
     - +12.1 ps, ``queue[1][64]`` to ``queue[0][65]``
     - +11.0 ps, ``job_leg_contracts[50]`` to ``contracts_x3_q[57]``
   * - 5
     - +12.2 ps, ``quote_data[68]`` to ``quote_data[1]``
     - +11.2 ps, ``contracts_q[0]`` to ``contracts_x3_q[4]``

After every round the own checks passed: insertion 261.7 ps and skew
28.7 ps at SS (191.7/20.9 at TT, 151.8/19.8 at FF), 11,271 sequential cells,
utilization 55.4%, and the layout comparison with the round's start.

.. list-table::
   :header-rows: 1

   * - Round
     - Touched (distinct)
     - Kinds added up
     - SLVT share
     - Flow's own timing at SS
   * - ``speed1``
     - 428
     - 428
     - 13.4%
     - -31.4 ps
   * - ``speed2``
     - 123
     - 123
     - 13.7%
     - -18.0 ps
   * - ``speed3``
     - 48
     - 48
     - 13.8%
     - -15.6 ps
   * - ``speed4``
     - 14
     - 14
     - 13.8%
     - -11.7 ps
   * - ``speed5``
     - 6
     - 6
     - 13.8%
     - -10.8 ps
   * - revision, from the frozen base
     - 662 of 1,622
     - 662 of 1,622 (1.10%)
     - 13.8%
     -

From the frozen base the revision has 614 cells swapped to SLVT (round 1's
6 and 608 of its own, 78 of them flops), 7 resized, 3 moved and the 38 hold
buffers of ``shared1``. No cell is both resized and moved, so both counts
agree. The rounds' lists hold 609 swaps, one of them on a cell that
``speed4`` later resized, which the union counts as resized. The flow's own extraction reads
setup 12 ps worse than sign-off on this layout, and hold 0.4 ps better
(+11.25 ps), so it served only to compare rounds.

What was not done or not measured: hold of ``speed4`` was read on
``round1``'s sign-off SPEF and the flow's extraction, not on a sign-off
extraction of ``speed4`` itself (``speed5``'s was, and passes); per-round
power was not measured, only the final revision's in its sign-off run;
no fan-out was split in a round, since the remaining paths were fixed
without it. The stage's split was run once on a scratch copy of ``speed5``
(a ``BUFx4f`` on four loads of ``rebuffer4485``'s net): one buffer added,
the two nets of the split rerouted, no clock net changed and no router
violation, and the comparison with the start passed.
