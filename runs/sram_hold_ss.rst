SRAM hold at SS
===============

Release 1.1 kept the fakeram views' typical 50 ps hold time at every corner.
At FF that gives the SRAM inputs no relief, as intended, but at SS a memory's
hold time grows with the delays of its input latch, as the kit's cells do.
Reading hold at SS with the typical time was therefore optimistic. This run
settles by how much, before any work on the 950 MHz speed grade starts.

Which derate the hold check takes
---------------------------------

``eco/sram_hold.tcl`` times every SRAM input in one mode at one corner, then
takes the worst input's path and raises each side's ``cell_check`` derate on
the SRAM cells to 1.5 in turn (``make sram-hold``, one session a corner and
mode, on sign-off's SPEF of each corner from the release 1.1 sign-off runs).
Only the early derate moves the hold check::

    corner FF mode func role fast
    worst 13.90 ps at u_book.u_bank_ask.u_macro/wd_in[2]
    as read: slack 13.90 ps required 208.73 ps
    early cell_check 1.5: slack -11.10 ps required 233.73 ps
    late cell_check 1.5: slack 13.90 ps required 208.73 ps

The 25 ps is exactly half of the 50 ps hold time, so the timer scales the
library hold time by the early ``cell_check`` derate and nothing else. The
late one scales setup, as ``runs/sram_model.rst`` showed.

The factor
----------

The hold time at SS is scaled by the kit's ``BUFx4`` ratio from TT to SS at
the SRAM pins' operating point (1.321, the plan's table), which stands for the
input latch's own delays, with the 5% OCV on top: 1.387. ``make sram-factors``
now prints it beside the other factors::

    factors, 5% OCV included   late delay  early delay  setup check  hold check
    SS                               1.514        0.900        1.610       1.387
    FF                               1.100        0.699        1.100       1.000
    TT                               1.100        0.900        1.100       1.000

FF and TT keep the typical time. A session that holds several corners (the
ECO stage's apply and planning sessions, and the hand-off SDC) can set only
one early ``cell_check`` derate, and keeps 1.0. Hold binds at FF in such a
session, where the SRAM inputs have 13.9 ps, while at SS they keep over
55 ps with the longer time, so the slow factor there would only move FF
hold by 19.4 ps of pessimism. SS hold is judged in the one-corner sessions:
sign-off's, the round timing at SS and this check.

SRAM inputs of the released revisions at SS
-------------------------------------------

Worst hold slack over the 1,077 SRAM inputs, on sign-off's SPEF of each
layout (both modes give the same figures, since scan does not reach the
SRAM inputs):

.. list-table::
   :header-rows: 1

   * - Layout
     - SS, typical hold time
     - SS, hold time x 1.387
     - FF (unchanged)
     - Inputs under +20 ps at SS
   * - 870 MHz revision (``shared1``)
     - +77.51 ps
     - +58.16 ps
     - +13.90 ps
     - 0
   * - 900 MHz revision (``round1``)
     - +77.51 ps
     - +58.16 ps
     - +13.90 ps
     - 0

The worst path at SS now reads::

    u_ingress.head_beat[118]$_DFFE_PP_/QN -> u_ingress.u_trigger.u_macro/addr_in[1]
                     8.00  286.64   clock uncertainty
                   -13.92  272.72   clock reconvergence pessimism
                    69.35  342.07   library hold time
                           342.07   data required time
                          -400.23   data arrival time
                            58.16   slack (MET)

No SRAM input comes near the +10 ps floor at SS, so the 870 and 900 MHz
revisions keep their layouts and change lists, and no new shared round is
needed.

Released rounds rebuilt
-----------------------

The changed SRAM constraints are a prerequisite of every round. With them,
the new ECO stage and the SLVT flop libraries that the ECO sessions now read,
``make eco-950`` rebuilt round ``shared1`` to DEF digest 5c5c32d3... and
round ``round1`` to 648a02f9..., the digests of release 1.1
(``runs/release_1_1.rst``), three times while this work went on. The
layout comparisons of both rounds pass as before.
