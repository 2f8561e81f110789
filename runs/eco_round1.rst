ECO round 1: Vt swaps on the rounder and divider paths
======================================================

Round 1 starts from the frozen base layout (`Starting point
<eco_start.rst>`_). ``make eco-next ECO_NEXT=1`` timed the base at 1111 ps and
``eco/choose.py`` chose the swaps with a setup target of +5 ps and a hold
floor of 15 ps in the flow's timing. Nine endpoints lay under the target.
The chooser picked six LVT cells on their worst paths, five full adders and
one XNOR, all with at least 18 ps of hold slack at FF, and wrote them to
``eco/round1.changes``::

    swap _073786_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL  # 9.5 ps expected
    swap _074063_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL  # 15.5 ps expected
    swap _074618_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL  # 18.3 ps expected
    swap _074880_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL  # 10.6 ps expected
    swap _089574_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL  # 8.1 ps expected
    swap _091886_ FAx1_ASAP7_75t_L FAx1_ASAP7_75t_SL  # 9.3 ps expected

``make eco`` applied the list to a copy of the base database in 15 seconds.
An SLVT twin has the outline and pins of its LVT cell, so no cell moved, no
net was rerouted and the fill stayed. The stage then extracted the wires,
wrote the GDS and timed the round in both modes at SS and FF. The round
touched 6 instances, all Vt swaps (``eco/round1.touched``), against a budget
of 1,802, and left the 11,271 sequential cells as they were.

Figures
-------

.. list-table::
   :header-rows: 1

   * - At 1111 ps
     - Base
     - Round 1
   * - Setup at SS, flow
     - -5.30 ps (TNS -12.9 ps)
     - +6.10 ps (TNS 0)
   * - Setup at SS, sign-off
     - +1.75 ps
     - +15.6 ps
   * - Hold at FF, flow, func and shift
     - +7.91 ps
     - +7.91 ps
   * - Hold at FF, sign-off
     - +4.40 ps
     - +4.40 ps
   * - Clock insertion and skew at SS, flow
     - 261.7 ps, 28.8 ps
     - 261.7 ps, 28.8 ps
   * - SLVT share
     - 12.7% (7,077 cells)
     - 12.7% (7,083 cells)
   * - Touched instances
     - 0
     - 6 Vt swaps

The rounder's three failing endpoints moved from -5.30, -5.20 and -2.45 ps
to well clear, and the flow's worst path is now the weighted price::

    u_lane0.u_level_file.g_bank[0].g_leg[3].g_level[2].term_q[46]$_DFF_P_/D            1281.28 1275.18    6.10 (MET)
    u_lane0.g_leg[1].u_divider.g_stage[1].begin_remainder[2]$_DFF_P_/D                 1310.24 1303.84    6.40 (MET)
    u_lane0.u_level_file.g_bank[1].g_leg[1].g_level[0].count_q[0]$_DFF_P_/D            1277.76 1271.32    6.45 (MET)

Sign-off's worst setup paths at SS after the round are five divider and
weighted-price endpoints within 1 ps of each other::

    u_lane0.g_job_bank[1].contracts_q[4]  -> u_lane0.g_leg[0].u_divider.g_stage[3].begin_remainder[12]  0.0156
    u_lane0.g_leg[3].tag_price_q[3][2]    -> u_lane0.u_level_file.g_bank[0].g_leg[3].g_level[2].term_q[46] 0.0157
    u_fetch.job_leg_contracts[18]         -> u_lane0.g_leg[1].u_divider.g_stage[1].begin_remainder[2]  0.0158
    u_lane0.g_job_bank[0].contracts_q[35] -> u_lane0.g_leg[2].u_divider.g_stage[2].begin_remainder[8]  0.0160
    u_lane0.g_leg[2].tag_bank_q[1]        -> u_lane0.g_leg[2].u_divider.g_stage[2].begin_remainder[12] 0.0166

and its worst hold paths at FF are those of the base, untouched by the
round::

    u_ingress.head_beat[119]              -> u_ingress.u_trigger.u_macro (addr_in)  0.0044
    u_ingress.head_beat[120]              -> u_ingress.u_trigger.u_macro (addr_in)  0.0083
    u_lane0.g_leg[1].u_divider.g_stage[1].begin_word[20] -> u_fetch.job_leg_contracts[21]  0.0092

Both targets are met with one round, so no second round was made. The gain
in sign-off (+13.9 ps) is larger than in the flow (+11.4 ps), as the
starting point predicted for paths of full adders, whose delay the flow's
extra capacitance inflates most.

First sign-off of the round
---------------------------

A whole run of ``signoff/seamount_eco.toml`` on round 1, in the working
checkout of commit 0be12e2, passed every check but three. The frozen check
found only the six resized cells (``cells_resized`` 6, nothing added, removed
or moved, no net rerouted, logic, clock tree, ports, pins, pin order and
outline unchanged), and the goals held the period at 1.111 ns and the touched
share at 0.01%. The three that did not pass::

    power   fail   the workload test=workload runs clk at 1.15 ns, and the mode func signs it off at 1.111 ns
    ir      error  the workload's power is not known
    record  error  runs/signoff.csv has no row for seamount-eco: run once with --record, and commit it

The ECO configuration now runs the workload at 1.111 ns (``[power]``,
``+period_ns=1.111``), and the whole run from a clean checkout records the
revision's figures (`Both revisions from a clean checkout
<signoff_both.rst>`_).

Not checked here: sign-off's timing at TT beyond its report, and hold
repair, which the round did not need, so the stage's repair, legalization and
rerouting steps for resized or added cells were not exercised.
