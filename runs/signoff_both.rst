Both revisions from a clean checkout
====================================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` ran in a fresh clone of
commit e8b47ed with an empty build folder, with the default four jobs for each
sign-off run. It built synthesis, floorplan, scan, placement, clock trees,
routing, fill, the GDS and the base's hand-off views, ran the base's own
checks and its whole sign-off run, then rebuilt ECO round 1 on the base
layout with its checks, wrote the ECO revision's views, ran its own checks and
its whole sign-off run. CI's own run went on beside it for 16 minutes. The
whole target took 146 minutes 31 seconds and exited 0.

The base layout came out with the frozen digest (f205536a...), so the ECO
stage accepted it, and round 1 touched exactly the six instances that
``eco/round1.touched`` lists.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base, 870 MHz
     - ECO revision, 900 MHz
   * - Four-state reset simulation
     - RESET CHECK PASS, 399 samples
     - RESET CHECK PASS, 399 samples
   * - Hand-off views read back
     - PASS, 0 misses of 1,308 arcs, 422 pins in every view
     - PASS, 0 misses of 1,308 arcs, 422 pins in every view
   * - Scan shift of the routed netlist
     - SCAN SHIFT PASS, 8 chains, 11,200 flops
     - SCAN SHIFT PASS, 8 chains, 11,200 flops
   * - Clock insertion and skew on extracted wires (SS, TT, FF)
     - PASS, ``clk`` 261.7, 191.7, 151.8 ps mean, skew 28.8, 20.9, 19.8 ps
     - PASS, the same figures
   * - SLVT share and utilization
     - 12.7% (7,077 cells), 55.4%
     - 12.7% (7,083 cells), 55.4%
   * - Touched instances and sequential cells
     - not applicable
     - 6 of 1,802, all Vt swaps; 11,271 sequential cells before and after
   * - Round timing at 1111 ps in the flow (SS setup, FF hold, both modes)
     - not applicable
     - setup +6.10 ps (func), +690.6 ps (shift); hold +7.91 ps in both

Sign-off verdicts
-----------------

Base revision, ``signoff/seamount.toml``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 642 s
    PASS  slack        36 of 36 items passed, 1430 s
    PASS  rtl          7 of 7 items passed, 2122 s
    PASS  power        4 of 4 items passed, 2910 s
    PASS  ir           2 of 2 items passed, 3390 s
    PASS  drc          3 of 3 items passed, 4106 s
    PASS  mutants      2 of 2 items passed, 4189 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS seamount: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO revision, ``signoff/seamount_eco.toml``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 434 s
    PASS  frozen       6 of 6 items passed, 483 s
    PASS  slack        36 of 36 items passed, 1350 s
    PASS  rtl          7 of 7 items passed, 1677 s
    PASS  power        4 of 4 items passed, 2435 s
    PASS  ir           2 of 2 items passed, 2810 s
    PASS  drc          3 of 3 items passed, 3872 s
    PASS  mutants      2 of 2 items passed, 3926 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS seamount-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 870 MHz
     - ECO revision, 900 MHz
   * - Period
     - 1.149 ns
     - 1.111 ns
   * - Setup slack, worst over modes and corners
     - +39.3 ps
     - +15.6 ps
   * - Hold slack, worst over modes and corners
     - +4.4 ps
     - +4.4 ps
   * - ``clk`` mean arrival at SS, skew, clock slew at TT
     - 246.9 ps, 23.9 ps, 36.3 ps
     - 246.9 ps, 23.9 ps, 36.3 ps
   * - Frozen check: added, removed, resized, moved, nets rerouted
     - not applicable
     - 0, 0, 6, 0, 0
   * - Touched share of the base's instances
     - not applicable
     - 0.010% (limit 3%)
   * - Power on the workload (TT)
     - 61.4 mW at 1149 ps
     - 62.6 mW at 1111 ps
   * - IR drop, worst rail
     - 0.63% (4.4 mV)
     - 0.65% (4.5 mV)
   * - Signal wire
     - 467,635 um
     - 467,635 um
   * - Standard cells, cell area, utilization
     - 55,825, 9,135 um2, 55.4%
     - 55,825, 9,135 um2, 55.4%
   * - DRC beyond the stock rules
     - 0
     - 0
   * - Coverage, lines and branches
     - 99.4%, 98.6%
     - 99.4%, 98.6%
   * - Mutants, all and control
     - 100%, 90%
     - 100%, 90%

The base's figures equal those of the recorded run of commit d0a2e0f
(`Base revision sign-off <signoff_base.rst>`_), as the frozen layout
predicts.

Worst paths
-----------

The base's worst setup paths at SS, from sign-off's report::

    upd_valid -> u_ingress.tail_beat[116]                                           0.0393
    u_lane0.u_rounder.divisor_q[1] -> u_lane0.u_rounder.result_price[23]            0.0398
    u_lane0.u_rounder.divisor_q[1] -> u_lane0.u_rounder.result_price[26]            0.0399

The ECO revision's worst setup paths at SS::

    u_lane0.g_job_bank[1].contracts_q[4] -> u_lane0.g_leg[0].u_divider.g_stage[3].begin_remainder[12]   0.0156
    u_lane0.g_leg[3].tag_price_q[3][2] -> u_lane0.u_level_file.g_bank[0].g_leg[3].g_level[2].term_q[46] 0.0157
    u_fetch.job_leg_contracts[18] -> u_lane0.g_leg[1].u_divider.g_stage[1].begin_remainder[2]           0.0158

The worst hold paths at FF are the same in both revisions, into the trigger
table's address pins::

    u_ingress.head_beat[119] -> u_ingress.u_trigger.u_macro (addr_in)   0.0044
    u_ingress.head_beat[120] -> u_ingress.u_trigger.u_macro (addr_in)   0.0083
    u_ingress.head_beat[121] -> u_ingress.u_trigger.u_macro (addr_in)   0.0085

What these figures leave out
----------------------------

- Paths that touch the SRAMs, and the power and IR drop, rest on the
  typical-only fakeram views and are estimates.
- One set of RC rules serves the slow and the fast corner.
- The DRC deck ran on 72 of the die's 360 windows of 10 um, and the SRAMs are
  black boxes in DRC and LVS. ASAP7 has no LVS deck, so LVS traced the metal
  to the cells' pins and extracted no device.
- In the RTL comparison, 1,571 of 34,952 compare points rest on random cycles
  rather than a proof.
- Sign-off's mutant run still counts the two control mutants that
  ``make proofs`` proves equivalent with one lane as survivors.
- The record check of each configuration wrote its figures and compared none;
  the next whole run is held to them.
- The commits after e8b47ed change documents and run records only.
