ECO rounds of release 1.1: a shared hold round and round 1 again
=================================================================

With the SRAM corner model in (`SRAM corner model <sram_model.rst>`_), both
release 1.0 layouts still met setup at their periods and hold at zero, so the
only repairs left were the hold floor's. They are needed by both revisions,
so they form one shared round, ``shared1``, derived on the frozen base
(f205536a). Its result is the 870 MHz revision. The 900 MHz revision starts
from it, and its round 1 was derived again there.

.. list-table::
   :header-rows: 1

   * - Round
     - Start (DEF digest)
     - Changes
     - Timed at
     - Touched
   * - ``shared1``
     - frozen base, f205536a
     - 38 ``HB1xp67`` hold buffers (`Hold floor <hold_floor.rst>`_)
     - 1149 and 1111 ps
     - 38 added
   * - ``round1``
     - ``shared1``, 5c5c32d3
     - 6 Vt swaps to SLVT on the rounder, divider and weighted-price paths
     - 1111 ps
     - 6 Vt swaps

Round ``shared1``
-----------------

``make eco-shared1`` applied the list with ``eco/apply.tcl``. It is the
first round to use the stage's branch for added cells: each buffer was
inserted before its load pin, put at the pin, and legalized with every other
cell locked. Only the nets of the new cells lost their wires, global routing
ran incrementally, the detailed router finished with 0 violations, and fill
was put back. The whole round took under two minutes on 8 threads.

``eco/compare_layouts.py`` compared the result with its start::

    touched instances: 38 (vt_swapped 0, resized 0, added 38, removed 0, moved 0)
    cells compared: 60085, fillers left out: 423168 in start, 423097 in result
    nets compared: 60065, changed: 78, of which connect to touched instances: 76, listed as rerouted beside them: 2
    clock nets compared: 660, changed: 0
    specialnets unchanged: yes (VDD VSS)

No locked cell moved, and no clock or supply net changed. The 76 nets of
touched cells are the 38 cut nets and the 38 new ones. Two other signal
nets, ``_022506_`` and ``net2215``, were rerouted too: the detailed router
ripped them up beside the new buffers' wires (``_022506_`` moved from one
M3 jog to an M4 detour, ``net2215`` gained an M4 bridge). No cell of theirs
changed, so their logic did not. We list them in ``eco/shared1.rerouted``
after reading the DEF difference, and the comparison fails on any other
net, on a listed net that did not change, and on every clock net. The rule
that only the cut nets are rerouted is therefore missed by these two nets.
Sign-off's ``routing``, ``antenna``, ``drc`` and ``lvs`` checks judge the
result like any other layout (see the whole runs below).

The flow's timing on the round's extracted wires was unchanged at SS at
both periods, since every buffered endpoint had at least +540 ps of setup:

.. list-table::
   :header-rows: 1

   * - Flow's timing
     - Frozen base
     - ``shared1``
   * - Setup at SS, 1149 ps
     - +32.70 ps
     - +32.70 ps
   * - Setup at SS, 1111 ps
     - -5.30 ps (3 endpoints)
     - -5.30 ps (3 endpoints)
   * - Hold at FF, func and shift
     - +7.91 ps
     - +11.71 ps
   * - Clock insertion and skew at SS
     - 261.7 ps, 28.8 ps
     - 261.7 ps, 28.8 ps
   * - Utilization, sequential cells
     - 55.4%, 11,271
     - 55.4%, 11,271

The worst five setup endpoints at SS were the same before and after, at
1149 ps::

    u_lane0.u_rounder.result_price[23]$_DFF_P_/D     32.70
    u_lane0.u_rounder.result_price[26]$_DFF_P_/D     32.80
    u_lane0.u_rounder.result_price[30]$_DFF_P_/D     35.55
    u_ingress.tail_beat[116]$_DFFE_PP_/D             37.58
    u_lane0.g_leg[1].u_divider.g_stage[1].begin_remainder[2]$_DFF_P_/D   38.09

The worst five hold endpoints at FF on sign-off's extraction, before::

    4.97 u_ingress.head_beat[119]$_DFFE_PP_/QN -> u_ingress.u_trigger.u_macro/addr_in[2]
    8.86 u_ingress.head_beat[120]$_DFFE_PP_/QN -> u_ingress.u_trigger.u_macro/addr_in[3]
    9.12 u_ingress.head_beat[121]$_DFFE_PP_/QN -> u_ingress.u_trigger.u_macro/addr_in[4]
    9.16 u_lane0.g_leg[1].u_divider.g_stage[1].begin_word[20]$_DFF_P_/QN -> u_fetch.job_leg_contracts[21]$_DFFE_PP_/SI
    9.39 u_quote.g_entry[21].entry[25]$_DFF_P_/QN -> u_quote.g_entry[22].entry[25]$_DFF_P_/SI

and after::

    12.09 u_lane0.g_job_bank[1].contracts_q[33]$_DFF_P_/QN -> u_lane0.g_job_bank[1].contracts_x3_q[37]$_DFF_P_/SI
    12.10 u_lane0.g_leg[1].tag_price_q[3][23]$_DFF_P_/QN -> u_lane0.u_level_file.g_bank[1].g_leg[1].g_level[2].term_q[47]$_DFF_P_/SI
    12.11 u_xbar.level_price[118]$_DFF_P_/QN -> u_lane0.g_leg[3].tag_price_q[1][6]$_DFF_P_/SI
    12.14 u_quote.g_side[0].queue[1][64]$_DFFE_PP_/QN -> u_quote.g_side[0].queue[0][65]$_DFFE_PP_/SI
    12.15 u_quote.quote_data[68]$_DFFE_PP_/QN -> u_quote.quote_data[1]$_DFFE_PP_/SI

Round 1 on the new start
------------------------

``make eco-next ECO_NEXT=round1`` timed ``shared1`` at 1111 ps with the SRAM
model (the session holds both corners, so it takes the slow factors late
and the fast ones early). Nine endpoints lay under the +5 ps target, the
same nine as on the frozen base, and the chooser picked the same six swaps
as release 1.0, now naming start 5c5c32d3. They change no outline, so no
cell moved and no net was rerouted (the comparison found 0 changed nets).
The worst five setup endpoints at SS at 1111 ps in the flow's timing,
before::

    u_lane0.u_rounder.result_price[23]$_DFF_P_/D     -5.30
    u_lane0.u_rounder.result_price[26]$_DFF_P_/D     -5.20
    u_lane0.u_rounder.result_price[30]$_DFF_P_/D     -2.45
    u_lane0.g_leg[1].u_divider.g_stage[1].begin_remainder[2]$_DFF_P_/D    0.09
    u_lane0.g_leg[1].u_divider.g_stage[1].begin_remainder[4]$_DFF_P_/D    0.92

and after::

    u_lane0.u_level_file.g_bank[0].g_leg[3].g_level[2].term_q[46]$_DFF_P_/D   6.10
    u_lane0.g_leg[1].u_divider.g_stage[1].begin_remainder[2]$_DFF_P_/D        6.40
    u_lane0.u_level_file.g_bank[1].g_leg[1].g_level[0].count_q[0]$_DFF_P_/D   6.45
    u_lane0.u_level_file.g_bank[0].g_leg[1].g_level[1].count_q[0]$_DFF_P_/D   6.78
    u_lane0.g_leg[0].u_divider.g_stage[3].begin_remainder[12]$_DFF_P_/D       7.13

The swapped cells lie on paths with plenty of hold, so the worst hold
endpoints at FF are the five listed for ``shared1``, unchanged.

Sign-off's timing
-----------------

``signoff run --only slack`` on each revision, with the SRAM model:

.. list-table::
   :header-rows: 1

   * - Layout
     - Period
     - Setup at SS
     - Hold at FF
   * - Frozen base (release 1.0's base)
     - 1149 ps
     - +39.28 ps
     - +4.40 ps
   * - ``shared1`` (870 MHz revision)
     - 1149 ps
     - +39.16 ps
     - +12.09 ps
   * - ``round1`` (900 MHz revision)
     - 1111 ps
     - +15.65 ps
     - +12.09 ps

Touched instances: the 870 MHz revision 38 of 1,802, the 900 MHz revision 44
(38 shared and 6 of its own). Both keep 11,271 sequential cells.

Power on the workload at TT, from the whole sign-off runs: 61.35 mW for the
870 MHz revision before and after ``shared1`` (the 38 small buffers move it
by less than 0.01 mW), and 62.60 mW for the 900 MHz revision in both
releases (`Both revisions of release 1.1 <signoff_1_1.rst>`_).
