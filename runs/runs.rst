Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `First placement <placement_first.rst>`_
     - detailed placement
     - -792.9 ps at 1149 ps
     - -727,398 ps
     - not run
     - 0.099 (global placement)
     - not run
     - core 42,994 um2, cells 14,694 um2
   * - `Placement density <placement_density.rst>`_, 0.70
     - detailed placement
     - -43.8 ps at 1149 ps, -81.8 ps at 1111 ps
     - -1,725 ps at 1149 ps
     - not run
     - 0.099 (global placement)
     - not run
     - core 42,639 um2, cells 14,333 um2
   * - `Synthesis threshold mix <synthesis_vt.rst>`_, 15%
     - synthesis
     - +19 ps at 1149 ps by synthesis's estimate; -132.0 ps at 1149 ps, -170.0 ps at 1111 ps with ideal clocks
     - -77,951 ps at 1149 ps with ideal clocks
     - not run
     - not run
     - not run
     - cells 12,075 um2, SLVT 15.5% of 81,047 cells
   * - `One pricing lane <placement_one_lane.rst>`_
     - detailed placement
     - +51.3 ps at 1149 ps, +13.3 ps at 1111 ps
     - 0 ps
     - not run
     - 0.100 (global placement)
     - not run
     - core 32,841 um2, cells and macros 17,842 um2 placed
   * - `First clock tree and routing <clock_tree_first.rst>`_
     - detailed routing, fill and GDS
     - +50.7 ps at 1149 ps, +12.7 ps at 1111 ps (extracted)
     - 0 ps
     - +6.9 ps at FF (extracted)
     - 23 gcell edges over the adjusted capacity, none short of tracks
     - 0 in the router's check, KLayout not run
     - core 32,841 um2, 56.9% utilization routed
   * - `First whole sign-off run <route_signoff_first.rst>`_
     - GDS, whole sign-off
     - +34.5 ps at 1149 ps, -3.5 ps at 1111 ps
     - 0 ps at 1149 ps, -6 ps at 1111 ps
     - +7.1 ps at FF
     - 38 edges by one track (global route), 0 after detailed route
     - 0 router violations; sign-off DRC clean beyond stock rules
     - core 32,841 um2, 56.8% utilization
   * - `Scan order by clock leaf <scan_reorder.rst>`_
     - detailed routing, fill and GDS
     - +32.6 ps at 1149 ps, -5.3 ps at 1111 ps
     - 0 ps at 1149 ps, -13 ps at 1111 ps
     - +7.9 ps at FF
     - 25 edges by one track (global route), 0 after detailed route
     - 0 router violations
     - core 32,841 um2, 55.4% utilization, 2,633 hold buffers against 8,010
   * - `Base revision sign-off from a clean checkout <signoff_base.rst>`_, 9aa1131
     - whole ``make signoff`` from an empty build, SIGNOFF PASS (lock not compared)
     - +42.5 ps at 1149 ps (sign-off)
     - 0 ps
     - +3.7 ps at FF (sign-off)
     - 38 edges by one track (global route), 0 after detailed route
     - 0 beyond stock rules
     - core 32,841 um2, 56.8% utilization
   * - `Base revision sign-off from a clean checkout <signoff_base.rst>`_, d0a2e0f
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +39.3 ps at 1149 ps (sign-off)
     - 0 ps
     - +4.4 ps at FF (sign-off)
     - 25 edges by one track (global route), 0 after detailed route
     - 0 beyond stock rules
     - core 32,841 um2, 55.4% utilization
   * - `Netlist freeze <netlist_freeze.rst>`_, two builds of d7d7fd2
     - detailed routing, fill and GDS, from empty build folders
     - +32.6 ps at 1149 ps, -5.3 ps at 1111 ps (flow)
     - -13 ps at 1111 ps
     - +7.9 ps at FF (flow)
     - as the scan reorder
     - 0 router violations
     - routed DEF equal to the signed-off base's, digest f205536a...
   * - `ECO starting point <eco_start.rst>`_
     - sign-off timing of the base layout at 1111 ps
     - +1.75 ps at 1111 ps (sign-off), -5.30 ps (flow)
     - 0 ps (sign-off), -12.9 ps (flow)
     - +4.40 ps at FF (sign-off)
     - not run
     - not run
     - the base layout
   * - `ECO round 1 <eco_round1.rst>`_
     - ECO stage, then a whole sign-off run (power, IR and record failed)
     - +15.6 ps at 1111 ps (sign-off), +6.1 ps (flow)
     - 0 ps
     - +4.40 ps at FF (sign-off)
     - no net rerouted
     - 0 beyond stock rules
     - 6 Vt swaps, SLVT 12.7%, 55.4% utilization
   * - `Both revisions from a clean checkout <signoff_both.rst>`_, e8b47ed
     - one ``make signoff`` with ``--record`` from an empty build, SIGNOFF PASS on both configurations
     - +39.3 ps at 1149 ps (base), +15.6 ps at 1111 ps (ECO revision), sign-off
     - 0 ps
     - +4.4 ps at FF in both (sign-off)
     - as the scan reorder
     - 0 beyond stock rules in both
     - core 32,841 um2, 55.4% utilization in both; 6 instances touched
   * - `Release 1.0 <release_1_0.rst>`_, 80b6dda
     - one ``make signoff`` from an empty build, then ``--release`` on both configurations, SIGNOFF PASS in all four runs
     - +39.3 ps at 1149 ps (base), +15.6 ps at 1111 ps (ECO revision), sign-off
     - 0 ps
     - +4.4 ps at FF in both (sign-off)
     - as the scan reorder
     - 0 beyond stock rules in both
     - core 32,841 um2, 55.4% utilization in both; 6 instances touched
   * - `SRAM corner model <sram_model.rst>`_
     - sign-off's timing of both release 1.0 layouts with the SRAM model; its first version failed the ``sdc`` check
     - +39.28 ps at 1149 ps (base), sign-off; every SRAM read 90 ps less at SS
     - 0 ps
     - +4.40 ps at FF (sign-off), SRAM reads 44 ps less
     - not run
     - not run
     - the release 1.0 layouts
   * - `Hold floor <hold_floor.rst>`_
     - hold scans at FF on sign-off's extraction, before and after round ``shared1``
     - not run
     - not run
     - +4.97 ps before (10 endpoints under +10 ps), +12.09 ps after
     - not run
     - not run
     - 38 hold buffers chosen
   * - `ECO rounds of release 1.1 <eco_rounds_1_1.rst>`_
     - ``shared1`` and ``round1`` through the ECO stage, then sign-off's slack on both
     - +39.16 ps at 1149 ps (base), +15.65 ps at 1111 ps (ECO revision), sign-off
     - 0 ps
     - +12.09 ps at FF in both (sign-off)
     - 0 router violations; 2 untouched nets rerouted
     - not run
     - 38 and 44 instances touched, 55.4% utilization
   * - `Both revisions of release 1.1 from a clean checkout <signoff_1_1.rst>`_, 0de5520
     - one ``make signoff`` with ``--record`` from an empty build, SIGNOFF PASS on both configurations
     - +39.2 ps at 1149 ps (base), +15.6 ps at 1111 ps (ECO revision), sign-off
     - 0 ps
     - +12.1 ps at FF in both (sign-off)
     - as the scan reorder, 78 nets rerouted in ``shared1``
     - 0 beyond stock rules in both
     - core 32,841 um2, 55.4% utilization in both; 38 and 44 instances touched
   * - `Release 1.1 <release_1_1.rst>`_, 8d43c73
     - one ``make signoff`` from an empty build, then ``--release`` on both configurations, SIGNOFF PASS in all four runs
     - +39.2 ps at 1149 ps (base), +15.6 ps at 1111 ps (ECO revision), sign-off
     - 0 ps
     - +12.1 ps at FF in both (sign-off)
     - as the scan reorder, 78 nets rerouted in ``shared1``
     - 0 beyond stock rules in both
     - core 32,841 um2, 55.4% utilization in both; 38 and 44 instances touched
   * - `SRAM hold at SS <sram_hold_ss.rst>`_
     - hold at the SRAM inputs of both released layouts with the SS hold factor
     - not run
     - not run
     - SRAM inputs +58.16 ps at SS (was +77.51), +13.90 ps at FF
     - not run
     - not run
     - released rounds rebuilt to their digests
   * - `Speed grade starting point <grade_start.rst>`_
     - sign-off's timing of the 900 MHz revision at 1052 ps
     - -43.4 ps at 1052 ps (435 endpoints), sign-off
     - -8,329 ps
     - +12.1 ps at FF (sign-off)
     - not run
     - not run
     - 2,104 cells on failing paths
   * - `Speed-grade rounds <grade_rounds.rst>`_
     - ``speed1`` to ``speed5`` through the ECO stage, then sign-off's timing
     - +1.47 ps at 1052 ps, sign-off
     - 0 ps
     - +10.87 ps at FF (sign-off)
     - 0 router violations; no untouched net rerouted in the kept rounds
     - not run
     - 662 instances touched, 13.8% SLVT, 55.4% utilization
   * - `Release 1.2 <release_1_2.rst>`_, 555163a
     - one ``make signoff`` from an empty build, then ``--release`` on the three configurations, SIGNOFF PASS in all six runs
     - +39.2 ps at 1149 ps, +15.6 ps at 1111 ps, +1.5 ps at 1052 ps, sign-off
     - 0 ps
     - +12.1, +12.1 and +10.9 ps at FF (sign-off)
     - kept rounds reroute only touched cells' nets, beside ``shared1``'s 2 listed nets
     - 0 beyond stock rules in all three
     - core 32,841 um2, 55.4% utilization; 38, 44 and 662 instances touched
   * - `Flow against sign-off parasitics <rc_compare.rst>`_
     - timing of the base's routed ``shared1`` layout on both extractions
     - +32.7 ps (flow) and +39.2 ps (sign-off) at 1149 ps
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `Derivative, trial synthesis <seamount2_synthesis.rst>`_
     - synthesis with two lanes, 8 threads
     - +17 ps at 1149 ps by synthesis's estimate; -103.4 ps at 1149 ps, -141.4 ps at 1111 ps with ideal clocks
     - -65,169 ps at 1149 ps with ideal clocks
     - not run
     - not run
     - not run
     - 79,530 cells, 13,201 um2 with scan flops
   * - `Derivative, first placement <seamount2_placement.rst>`_, no fences
     - detailed placement
     - +4.3 ps at 1149 ps, -33.7 ps at 1111 ps
     - 0 ps at 1149 ps, -355 ps at 1111 ps
     - not run
     - 0.099 (global placement)
     - not run
     - core 41,780 um2, 45% of the free area in cells
   * - `Derivative, lane fences <seamount2_placement.rst>`_
     - detailed placement
     - +36.2 ps at 1149 ps, -1.8 ps at 1111 ps
     - 0 ps at 1149 ps
     - not run
     - 0.097 (global placement)
     - not run
     - core 41,780 um2
   * - `Derivative, first full pass <seamount2_first_pass.rst>`_, ba31423
     - GDS and one whole sign-off, SIGNOFF FAIL (gatesim, crossings, goals)
     - +20.0 ps at 1149 ps (sign-off), -21.2 ps at 1111 ps (flow)
     - 0 ps at 1149 ps
     - +7.9 ps at FF (sign-off)
     - 40 tracks after global routing, 0 router violations
     - 0 beyond stock rules (92 windows)
     - 14,269 um2 of cells, 23.6 GB peak memory
   * - `Derivative, second pass <seamount2_first_pass.rst>`_, a8b2f1a
     - GDS, own checks and a partial sign-off run
     - +26.8 ps at 1149 ps (sign-off), -12.5 ps at 1111 ps (flow)
     - 0 ps at 1149 ps
     - +4.1 ps at FF (sign-off)
     - 43 tracks after global routing, 0 router violations
     - not run
     - 55.8% utilization, 10.7% SLVT
   * - `Block signed off again <seamount2_first_pass.rst>`_, a8b2f1a
     - one ``make signoff`` from an empty build after the lane-count define, SIGNOFF PASS on the three configurations
     - +39.2 ps at 1149 ps, +15.6 ps at 1111 ps, +1.5 ps at 1052 ps, sign-off
     - 0 ps
     - +12.1, +12.1 and +10.9 ps at FF (sign-off)
     - every layout at its release 1.2 digest
     - 0 beyond stock rules in all three
     - as release 1.2
   * - `Derivative, routed hold stage <seamount2_closure.rst>`_, 1899f5f
     - GDS and a whole sign-off stopped after its timing checks (the pins were then reordered)
     - +28.0 ps at 1149 ps (flow), -10.0 ps at 1111 ps (flow)
     - 0 ps at 1149 ps
     - +14.4 ps at FF (sign-off), +14.7 ps (flow)
     - 0 router violations
     - not run
     - 4,806 hold cells
   * - `Derivative, netlist freeze <seamount2_closure.rst>`_, 7bd20bf
     - GDS, whole sign-off SIGNOFF OPEN (gatesim tool rows only), own checks
     - +24.1 ps at 1149 ps (sign-off), -16.8 ps at 1111 ps (flow)
     - 0 ps at 1149 ps
     - +13.3 ps at FF (sign-off)
     - 0 router violations
     - 0 beyond stock rules
     - 56.3% utilization, 7.8% SLVT, 5,527 hold cells, 25.6 GB peak memory
   * - `Release 2.0 <release_2_0.rst>`_, 252a3a6
     - one ``make signoff`` from an empty build: PASS on the three revisions with ``--release``, OPEN on the derivative (gate-level tool rows only)
     - as the freeze runs and release 1.2
     - 0 ps
     - as the freeze runs and release 1.2
     - every layout at its digest, the derivative at 8168f1d3
     - 0 beyond stock rules in all four
     - 4.15 hours, 40.3 GB peak memory
   * - `Derivative at 1111 ps, start <seamount2_eco_rounds.rst>`_, 9c58225
     - sign-off timing (``--only timing``) of the freeze layout at 1111 ps
     - -13.9 ps at 1111 ps (sign-off), -16.85 ps (flow), 46 and 61 endpoints
     - -250 ps (sign-off), -383 ps (flow)
     - +13.3 ps at FF (sign-off), +14.85 ps (flow)
     - not routed
     - not run
     - 7.8% SLVT
   * - `Derivative round dual1 <seamount2_eco_rounds.rst>`_, 7c555b0
     - round layout, its checks and GDS
     - +2.19 ps at 1111 ps (flow), +40.19 ps at 1149 ps
     - 0 ps
     - +11.44 ps at FF (flow)
     - no cell changed outline, not rerouted
     - not run
     - 115 Vt swaps, 8.0% SLVT
   * - `Derivative round dual2 <seamount2_eco_rounds.rst>`_, 7c555b0
     - round layout, its checks, GDS, views; sign-off ``--only timing`` and
       ``--only gatesim``
     - +16.7 ps at 1111 ps (sign-off), +12.06 ps (flow)
     - 0 ps
     - +10.4 ps at FF (sign-off), +10.71 ps (flow)
     - no cell changed outline, not rerouted
     - gatesim FAIL on the same eight items as the derivative, 16 passed
     - 145 Vt swaps in all (2,875 allowed), 8.0% SLVT, 5,527 hold cells
   * - `Release 2.1, first attempt <release_2_1.rst>`_, eb6c57d
     - ``make release`` stopped at the comparison with release 2.0 after rebuilding every layout
       to its digest: ``DIFFERS source doc/plan.rst`` for all four earlier configurations
     - not reached
     - not reached
     - not reached
     - every layout at its digest
     - not run
     - 32 minutes; the plan section was taken out (20db684)
   * - `Release 2.1 <release_2_1.rst>`_, 20db684
     - one ``make release`` from an empty build: every layout at its digest, the comparison with
       release 2.0 passed, ``seamount2-eco`` whole sign-off SIGNOFF OPEN (gate-level tool rows
       only), stand-in 12 of 12
     - +16.65 ps at 1111 ps (``seamount2-eco``, sign-off)
     - 0 ps
     - +10.43 ps at FF (sign-off)
     - ``dual1`` ee4a3e2a..., ``dual2`` 4626f2b0...
     - 0 beyond stock rules
     - 2.0 hours, 36.4 GB peak memory; 65.91 mW, IR 0.70%, 56.3% utilization

The scan shift of the stitched netlist, which has no place in the table, is
recorded in `Scan shift of the stitched netlist <scan_shift.rst>`_: all eight
chains of the one-lane netlist (1,578 or 1,579 flops on clk, 152 on host_clk)
return their pattern.

The own checks and the broken inputs that showed each of them failing are
listed in `Own checks seen to fail <own_checks.rst>`_. The hand-off views of
the three revisions and their read-back are recorded in `Hand-off views
<handoff_views.rst>`_, the one-lane proofs of the two surviving control
mutants in `Two surviving control mutants <mutants_one_lane.rst>`_, the
two-lane proof of the derivative's survivor in `The reciprocal mutant with two
lanes <mutants_two_lanes.rst>`_, and the cause of sign-off's gate-level
failures on the derivative in `Sign-off's gate-level runs of the derivative
<seamount2_gatesim.rst>`_.
