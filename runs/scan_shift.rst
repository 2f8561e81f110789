Scan shift of the stitched netlist
==================================

``make scan-check`` traces the eight chains of the stitched netlist with
``tests/scan/scan_chains.py`` and then shifts a random pattern through all of
them at once in the simulator (``tests/scan/scan_shift_tb.sv``). Both clocks run
at the 10 ns shift period with ``scan_en`` held high, and each chain gets its
longest length plus 256 bits. Every SDFH flop has only QN, so the expected
output is the pattern delayed by the chain's length and inverted when the
chain holds an odd number of inverting stages. The tracer counts those stages
from ``scan_out`` back to ``scan_in`` and fails on a chain that stops short,
differs from the stitcher's report or leaves a scan flop out. The testbench
compares every bit after the chain has filled, counts unknown bits as
failures, and also reports the shortest lag at which the output repeats the
pattern in either polarity.

The check ran on two netlists written by the scan stitch stage: the one-lane
placement run (11,200 scan flops) and the older two-lane CI flow netlist
(15,652 scan flops). Both passed.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - One lane
     - Two lanes
   * - 0, 1, 2, 4, 5
     - clk
     - 1,578
     - 2,214
   * - 3, 6
     - clk
     - 1,579, inverted
     - 2,215, inverted
   * - 7
     - host_clk
     - 152
     - 152

Each chain of the one-lane netlist was compared over 257 or 258 bits (1,684
for chain 7), with no mismatch and no unknown bit (chains 0, 3 and 7 shown)::

    chain   expected      found  compared  mismatches  unknown  verdict
        0       1578       1578       258           0        0  pass
        3   1579 inv   1579 inv       257           0        0  pass
        7        152        152      1684           0        0  pass
    SCAN SHIFT PASS

The simulation takes 2 to 3 s and the whole check 4 to 5 s. CI runs it after
the flow together with its self-test, about 9 s in all.

Deliberate failures
-------------------

Three copies of the one-lane netlist were broken by hand in the build folder
and checked against the stitcher's report of the intact netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Broken copy
     - Tracer
     - Simulation
   * - SI of the 801st flop of chain 3 moved from the 800th flop's QN to the
       799th's
     - "chain 3: 1578 flops, the stitcher reports 1579", "1 scan flops are
       on no chain"
     - chain 3 FAIL, 133 of 257 bits wrong, found 1578 without inversion
   * - SI of the 501st flop of chain 5 left open
     - "chain 5: pin SI of u_quote.g_entry[0].entry[82]$_DFF_P_ is open",
       500 flops on no chain
     - chain 5 FAIL, 258 unknown bits, found none
   * - SE of the clock gate ``u_ladder.g_output[0].u_gate.u_icg`` tied low
       instead of ``scan_en``
     - no fault
     - chains 1 and 2 FAIL, 258 unknown bits each

All three ended with ``SCAN SHIFT FAIL`` and exit 1. The third shows why the
shift is simulated as well as traced: the wiring of the chains is intact, yet
the flops behind a closed clock gate never shift. The self-test that CI runs
leaves the SI of chain 0's first flop open and passes only when both the tracer
and the simulation fail.

Not checked
-----------

The routed netlist of the first clock tree run, written from its database
in the build folder, passed as well with the same lengths. Its scan paths
hold inverters from hold repair (26 on chain 0, 18 on chain 1, 2 on chain 2
and 8 on chain 3), which the tracer counted, so the expected polarity did not
change. That run has no chain report, so the traced lengths were expected.

The cells run without delays. In 528 links of the one-lane netlist a flop on
the root clock feeds a flop behind a clock gate, and no bit was lost there or
behind the clock tree of the routed netlist. We put that down to the flop
model taking more zero-delay steps from its clock to the next flop's input
than the clock path does, and a cell copy with a clock-to-output delay would
remove the dependence. Timing of the shift itself is left to the shift-mode
constraints. The check ran with one seed and both clocks in phase, and
capture with ``scan_en`` low is not exercised.
