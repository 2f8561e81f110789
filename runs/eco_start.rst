Starting point of the 900 MHz ECO
=================================

Before round 1 the frozen base layout (`Netlist freeze <netlist_freeze.rst>`_,
DEF digest f205536a...) was timed at ``CLK_PERIOD_PS=1111`` in two ways:

- sign-off's timing: ``signoff run signoff/seamount_eco.toml --only timing
  -D eco_def=build/flow/7_route.def -D eco_gds=build/flow/seamount.gds -j 4
  --out /var/cache/seamount/so_start``, the ECO configuration pointed at the
  base layout (27 minutes, beside other runs);
- the flow's timing: ``make eco-next ECO_NEXT=1``, which runs
  ``eco/timing_dump.tcl`` on the base database in both modes with the flow's
  own extraction (16 seconds a mode).

Sign-off's timing passed every check of the group at 1111 ps, with little
margin::

    PASS  slack        36 of 36 items passed, 871 s
    figures: period_ns=1.111 setup_slack_ns=0.001751 hold_slack_ns=0.004398 timed_endpoints=47404

.. list-table::
   :header-rows: 1

   * - Timing of the base layout at 1111 ps
     - Setup, SS
     - TNS
     - Hold, FF
   * - Sign-off (``--only timing``)
     - +1.75 ps
     - 0 ps
     - +4.40 ps
   * - Flow, own extraction
     - -5.30 ps
     - -12.9 ps (3 endpoints)
     - +7.91 ps

Endpoints near failing
----------------------

In the flow's timing 69 endpoints lie within 15 ps of failing at SS. Every one
is register to register inside the pricing lane, apart from one port path.
None is an SRAM read or write, an allocator step or a scan path: in the shift
mode setup has 686 ps to spare and hold is the same 7.9 ps as in the
functional mode.

.. list-table::
   :header-rows: 1

   * - Class (start to end)
     - Endpoints
     - Worst, flow
     - Stages
   * - Exact tick rounding: ``u_rounder.divisor_q`` to ``result_price``
     - 23
     - -5.30 ps
     - 28
   * - Lot-count divider, first stages: job contracts (``u_fetch.job_leg_contracts``, the lane's ``contracts_q``) to ``u_divider.begin_remainder``
     - 19
     - +0.09 ps
     - 36
   * - Weighted price: ``level_weight_q`` to ``u_level_file ... term_q``
     - 10
     - +3.74 ps
     - 24
   * - Lot count into the level file: ``contracts_x3_q`` and ``contracts_q`` to ``count_q``
     - 15
     - +6.45 ps
     - 34
   * - Rounder saturation flag: ``divisor_q`` to ``result_saturated``
     - 1
     - +10.68 ps
     - 27
   * - Update input port: ``upd_valid`` to ``u_ingress.tail_beat``
     - 1
     - +11.71 ps
     - 15

Sign-off's worst setup paths at SS, from its report::

    u_lane0.u_rounder.divisor_q[1]  -> u_lane0.u_rounder.result_price[23]                      0.0018 slack (MET)
    u_lane0.u_rounder.divisor_q[1]  -> u_lane0.u_rounder.result_price[26]                      0.0019 slack (MET)
    u_lane0.u_rounder.divisor_q[1]  -> u_lane0.u_rounder.result_price[30]                      0.0047 slack (MET)
    u_fetch.job_leg_contracts[18]   -> u_lane0.g_leg[1].u_divider.g_stage[1].begin_remainder[2] 0.0063 slack (MET)
    u_fetch.job_leg_contracts[18]   -> u_lane0.g_leg[1].u_divider.g_stage[1].begin_remainder[4] 0.0074 slack (MET)

and its worst hold paths at FF::

    u_ingress.head_beat[119]        -> u_ingress.u_trigger.u_macro (addr_in)                   0.0044 slack (MET)
    u_ingress.head_beat[120]        -> u_ingress.u_trigger.u_macro (addr_in)                   0.0083 slack (MET)
    u_ingress.head_beat[121]        -> u_ingress.u_trigger.u_macro (addr_in)                   0.0085 slack (MET)
    u_lane0.g_leg[1].u_divider.g_stage[1].begin_word[20] -> u_fetch.job_leg_contracts[21]      0.0092 slack (MET)
    u_quote.g_entry[21].entry[25]   -> u_quote.g_entry[22].entry[25] (scan)                     0.0094 slack (MET)

The worst path starts at the reciprocal's divisor register, whose output
fans out to 24 loads, and runs through a ripple of 5 full adders, a chain of
majority gates and the remainder correction to the rounded price (the lines
below are its first stages in sign-off's report). It is the longest
arithmetic of the lane in one cycle, and the base's repair had already made
seven of its cells SLVT::

    0.0841    0.3537 v u_lane0.u_rounder.divisor_q[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
    0.0380    0.3917 ^ rebuffer842/Y (INVx1_ASAP7_75t_L)
    0.0970    0.6189 v _074618_/SN (FAx1_ASAP7_75t_L)
    0.0562    0.6751 ^ _074880_/CON (FAx1_ASAP7_75t_L)
    0.0475    0.7601 ^ _079537_/CON (FAx1_ASAP7_75t_L)

The divider's first stages are trial subtractions fed from a job register,
the weighted price is the product of the 32-bit price and the leg weight, and
the port path is the load enable of the ingress's beat register after the
45% input budget. Each class is logic depth in one cycle. No
class is held up by a wire that repair could shorten, so Vt swaps on the
full adders and majority gates are the first change to try.

Flow against sign-off
---------------------

The flow reads setup 7.1 ps worse and hold 3.5 ps better than sign-off on the
same layout (at 1149 ps: +32.6 against +39.3 ps, and +7.9 against +4.4 ps).
We timed the base layout again in sessions that change one thing at a time
and compared every listed endpoint with sign-off's:

- Parasitics make almost all of it. The flow's extraction puts 8.8% more
  capacitance on the nets than sign-off's (81.5 against 74.9 pF on the same
  nets, 2% less resistance). On the worst 20 setup endpoints that costs 1.3 to
  11.9 ps (mean 7.3 ps), as slower cell delays. At FF it moves the clock
  arrivals, and the trigger table's clock branch most: 2.9 of the 3.5 ps hold
  gap sits at ``u_ingress.u_trigger.u_macro/addr_in[2]``.
- The flow's routed report reads the constraints before the wires, so the port
  budgets count from a reference pin picked without wires. That moves the
  update port path by 5.0 ps at 1149 ps and nothing at 1111 ps.
- The router's timer treats the inputs of a gate that carry one signal as
  switching together, which sign-off's timer does not: up to 5.4 ps more
  pessimism on a few level-file endpoints.
- The router's timer gives the trigger table's clock buffer 0.57 ps less delay
  than sign-off's on the same wires. We did not find why.
- Derates, uncertainty, the SRAM views and two corners in one session make no
  difference.

With sign-off's own wires, one corner a session and the constraints read after
the wires, the router's timer agreed with sign-off to 0.1 ps in setup and 0.6
ps in hold on the worst 20 endpoints. Sign-off's wires exist only after a
sign-off run, so the rounds time each layout on the flow's extraction and
allow for the gap instead: the flow's setup is at least 1.3 ps pessimistic on
every endpoint looked at, and its hold up to 3.5 ps optimistic.

Settings for round 1
--------------------

- Setup target: +5 ps at SS in the flow's timing, for every endpoint. On the
  endpoints compared that means at least +6.3 ps in sign-off, and about +12 ps
  on most.
- Hold floor: a cell is swapped only if its worst hold slack at FF in either
  mode, less the speed-up expected at FF, stays at 15 ps or more in the flow's
  timing. With the 3.5 ps gap that keeps 11.5 ps in sign-off on every path
  through a touched cell, so the round needs no hold repair of its own.
- Gain credit: half of the delay that the libraries' tables promise for each
  swap is counted against a path's deficit, so that one round is likely to be
  enough.

Not run: sign-off's timing at TT is reported but was not compared, and the
flow's timing was not repeated with sign-off's wires at 1111 ps, since the
rounds do not use them.
