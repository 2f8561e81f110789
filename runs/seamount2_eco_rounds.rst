Derivative at 900 MHz: timing ECO rounds
========================================

``seamount2-eco`` is the derivative's netlist-freeze layout (routed hold stage, digest
8168f1d3...) after two timing ECO rounds, ``dual1`` and ``dual2``, made by
``eco/seamount2.mk``. Both rounds only swap cells to their SLVT twins, so no cell moved, no
wire changed and the clock tree is the freeze's. Sign-off's timing of the last round reads
+16.7 ps of setup at 1111 ps and +10.4 ps of hold at FF.

Rules of the rounds
-------------------

The block's round rules stay wired to the block, so the derivative's rounds have their own
folder (``build/seamount2/eco``), their own first start (the routed hold stage, checked
against the freeze digest before any round reads it), their own round names and a union check
against the same start. The budget is 3% of the freeze layout's 95,849 instances (standard
cells, taps and macros, fill left out), 2,875, for both sign-off's ``eco_touched_pct`` and
the rounds' own limit. Round timing reads the derivative's scaled extraction
(``eco/dual_round.tcl`` runs the block's round script and extracts again). Every session from
the rounds on reads the SLVT flop libraries, which the frozen stages do not, so a swapped flop
keeps its timing model; the clock check after each round counts the 15,748 ``clk`` and 152
``host_clk`` pins of the freeze and fails on any other count.

The frozen layout at 1111 ps
----------------------------

Sign-off's timing of the freeze layout at 1111 ps (``signoff run --only timing`` of the
``seamount2-eco`` configuration on the freeze DEF, commit 9c58225's configuration) and the
flow's (the same layout on its scaled extraction, ``make seamount2-dual-start``):

.. code-block:: text

   fail setup/func/SS: -0.013916 ns (at least 0), g_lane1.u_lane1.g_leg[1].tag_bank_q[2]$_DFF_P_/QN
        to g_lane1.u_lane1.g_leg[1].u_divider.g_stage[3].begin_remainder[13]$_DFF_P_/D;
        46 of 32797 endpoints miss, by 0.2505 ns in all
   flow: func slow setup -16.85 ps tns -383.1 ps failing 61 hold 36.12 ps

Only the lanes' dividers fail. By class, on the same endpoints (``eco/endpoint_compare.py``):

.. list-table::
   :header-rows: 1

   * - Class
     - Flow: failing, worst, TNS
     - Sign-off: failing, worst, TNS
     - Flow less sign-off, median (range)
   * - Divider stages, lane 0
     - 38, -14.9 ps, -257 ps
     - 31, -12.4 ps, -167 ps
     - -2.7 ps (-3.4 to -1.5)
   * - Divider stages, lane 1
     - 23, -16.9 ps, -126 ps
     - 15, -13.9 ps, -83 ps
     - -2.0 ps (-6.8 to -1.2)
   * - Rounder, lane 0 and 1
     - 0 (worst +6.5 and +4.0 ps)
     - 0 (+9.5 and +7.1 ps)
     - -3.1 and -3.5 ps
   * - Lot count, lane 0 and 1
     - 0 (+9.1 and +1.7 ps)
     - 0 (+10.6 and +9.7 ps)
     - -3.6 and -8.5 ps
   * - Allocator, lane 1
     - 0 (+0.2 ps)
     - 0 (+3.8 ps)
     - -3.3 ps

Weighted price, crossbar bank reads, table reads, the book bank, SRAM inputs, ports and scan
have no endpoint under +10 ps in either timing. Under +10 ps there are 151 endpoints in
sign-off's timing and 204 in the flow's. The 20 worst paths to each failing endpoint pass
through 1,207 distinct cells in the flow's timing (826 of them LVT) and 992 on sign-off's
wires (679 LVT), against the budget of 2,875, and SLVT stood at 7.8% of cells against the
cap of 32%. What binds first is hold: the failing paths start at the job banks'
``contracts_q`` and ``contracts_x3_q`` flops, whose outputs also feed the next flop's scan
input with 13 to 15 ps of hold at FF, so a faster launch flop costs hold on a shift path. The
budget, the SLVT cap, the SRAMs' clock-to-output and the ports do not bind.

Rounds
------

Each change list comes from ``make seamount2-dual-next-swap`` (``eco/choose_speed.py``) on
sign-off's SPEFs of the freeze layout, SS for setup and FF for hold in both modes. A Vt swap
keeps every wire, so those SPEFs stay exact for both rounds. The chooser weighs each LVT cell
by the failing endpoints it serves, adds up the FF speed-ups of all picked cells on every hold
path under +40 ps, and refuses a cell that would take one under +10 ps.

``dual1`` (target +14 ps, credit 0.8) swapped 115 cells, 9 of them scan flops that launch the
divider paths; the chooser refused one cell for hold. The flow then read +2.2 ps, short of
what the chooser expected, so ``dual2`` was chosen on the new layout with a higher target and
a smaller credit (+16 ps, 0.6) and swapped 30 more, two of them flops. Figures after each
round (flow: the round's scaled extraction; sign-off: ``--only timing``):

.. list-table::
   :header-rows: 1

   * - After
     - Setup at SS, 1111 ps
     - Setup at SS, 1149 ps (flow)
     - Hold at FF, func and shift
     - SLVT
     - Touched, distinct and kinds added
   * - Freeze
     - -16.85 ps flow, -13.9 ps sign-off
     - +21.15 ps
     - +14.85 and +14.88 ps flow, +13.3 ps sign-off
     - 7.8%
     - 0
   * - ``dual1``, 115 swaps
     - +2.19 ps flow
     - +40.19 ps
     - +11.44 ps flow
     - 8.0%
     - 115, 115
   * - ``dual2``, 30 swaps
     - +12.06 ps flow, +16.7 ps sign-off
     - +50.06 ps
     - +10.71 ps flow, +10.4 ps sign-off
     - 8.0%
     - 145, 145 of 2,875

In both rounds the router was not run (no cell changed its outline), the layout comparison
found no net, clock net, power net or locked cell changed, no hold cell was added (5,527, all
from the freeze stage), and the clock check counted the freeze's pins with insertion and skew
equal to the freeze's at SS, TT and FF (269.4 and 28.8 ps, 198.4 and 23.7 ps, 158.0 and 23.4
ps on the scaled extraction). The 15,993 sequential cells stayed.

Worst five endpoints after ``dual2``, setup at SS at 1111 ps and hold at FF (the same in both
modes), on the flow's extraction::

    g_lane1.u_lane1.u_level_file.g_bank[0].g_leg[2].g_level[1].term_q[46]$_DFF_P_/D   12.06
    g_lane1.u_lane1.u_level_file.g_bank[1].g_leg[2].g_level[1].term_q[46]$_DFF_P_/D   12.19
    g_lane1.u_lane1.u_level_file.g_bank[0].g_leg[2].g_level[3].term_q[46]$_DFF_P_/D   12.47
    g_lane1.u_lane1.u_rounder.estimate_q[32]$_DFF_P_/D                                12.89
    g_lane1.u_lane1.u_level_file.g_bank[1].g_leg[3].g_level[3].term_q[46]$_DFF_P_/D   13.17

    g_lane1.u_lane1.g_job_bank[0].contracts_x3_q[36]$_DFF_P_/SI                       10.71
    u_lane0.g_job_bank[1].contracts_q[48]$_DFF_P_/SI                                  10.81
    g_lane1.u_lane1.g_job_bank[0].contracts_x3_q[42]$_DFF_P_/SI                       11.29
    u_lane0.g_job_bank[0].contracts_x3_q[0]$_DFF_P_/SI                                11.75
    g_lane1.u_lane1.g_job_bank[0].contracts_q[52]$_DFF_P_/SI                          11.98

After ``dual1`` the worst five setup endpoints were all lane 0's divider stage 2
(``begin_remainder[11]`` +2.19 ps to ``begin_remainder[1]`` +5.75 ps), and the worst hold
endpoints the same scan inputs at +11.44 to +12.15 ps.

Sign-off's timing of ``dual2`` passed all 36 slack items: setup +16.65 ps at SS in ``func``,
hold +10.43 ps at FF in both modes, on the path from ``contracts_q[32]`` (swapped in
``dual1``) to the scan input of ``contracts_x3_q[36]``. After ``dual2`` the flow reads setup
3 to 6 ps worse than sign-off on the same endpoints (median -3.0 ps on the dividers, -5.9 ps
on lane 1's weighted price), so both extractions read more than the +10 ps aimed at.

The revision's whole sign-off, in release 2.1's run (``runs/release_2_1.rst``), gave the same
figures (+16.65 ps, +10.43 ps) and passed every check but the gate-level one, whose eight
items are the derivative's ``tool:`` rows.

What stays thin
---------------

Hold is the figure with the least room: +10.43 ps at sign-off against the +10 ps floor, 0.4
ps, on the shift paths out of swapped job-bank flops. The chooser held every pick to the
floor and no further, as it did for the block's speed grade. No hold cell was added, since
the floor is met, so the count stays the freeze's 5,527. A later round that wants more room
there would add hold cells on those scan inputs, a class the rounds' own swaps call for, at
the cost of a detailed-routing pass.
