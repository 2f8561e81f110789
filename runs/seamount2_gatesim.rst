Sign-off's gate-level runs of the derivative
============================================

The derivative's second pass left sign-off's gate-level simulation failing four runs of the
locked bench (``cases``, ``random`` with seeds 1 and 2, and ``conflicts``) on both the
synthesized and the routed netlist, from every start (all ones and three random seeds). Each
failure is a read-back response that leaves behind quote packets which began after the read,
and the netlist reached the first checkpoint of ``cases`` 51 cycles ahead of the RTL (4,313.1
against 4,371.7 ns). The same netlists passed these runs in the project's four-state
simulator, and equivalence with the RTL is proven. This record finds the first cycle where the
netlist leaves the RTL and the cell where it does so.

Method
------

We rebuilt sign-off's own simulator command for ``cases`` (the ``build.log.cmd`` beside the
failing log) twice, once with the synthesized netlist and once with the RTL, with the same
options, the same cell and SRAM model file (sign-off's ``models.sv``) and the same start
(``+verilator+rand+reset+1``, all ones). A small monitor bound to ``seamount`` printed every
port at each rising edge of ``clk`` and ``host_clk``, and a second one printed chosen
internal nets at each falling edge, where the bench samples. The monitors were kept outside
the repository.

First difference at the ports
-----------------------------

Apart from cycle 0, where the output registers still hold their start values before reset,
the two runs agree at every port up to cycle 2789 (3,206.8 ns). In that cycle the bench
offers the first read-back beat of the run (``3301c010...``, type 3) with ``upd_valid`` high,
and both designs take it. From cycle 2790 the RTL holds ``upd_ready`` low until the response
has left, as the specification requires. The netlist keeps ``upd_ready`` high and takes two
more beats.

.. code-block:: text

   RTL      C 2789 rst=1 uv=1 ur=1 ud=3301c010...
   RTL      C 2790 rst=1 uv=1 ur=0 ud=3301d020...
   netlist  C 2789 rst=1 uv=1 ur=1 ud=3301c010...
   netlist  C 2790 rst=1 uv=1 ur=1 ud=3301d020...
   netlist  C 2791 rst=1 uv=1 ur=1 ud=3301e030...

Walk back through the netlist
-----------------------------

``upd_ready`` comes from the register ``u_ingress.ready``, and the read-back hold from
``u_ingress.read_block``. At the edge that ends cycle 2789 both took a wrong value
(``ready`` stayed 1 and ``read_block`` stayed 0), while every input of their logic agreed
with the RTL: ``upd_valid`` 1, ``upd_ready`` 1, ``upd_data[127:124]`` 0011, ``clearing`` 0.
Their common input is the decode of the beat type:

.. code-block:: text

   _086308_  NOR2x1_ASAP7_75t_L  Y = !(upd_data[127] | upd_data[126])
   _113593_  AND3x1_ASAP7_75t_L  Y = _086308_.Y & upd_data[125] & upd_data[124]

The falling-edge monitor read ``upd_data[127:124]`` = 0011 and the NOR output 1 from cycle
2789 on, and the AND3's output 0 in cycles 2789, 2790 and 2791, with all three of its inputs
at 1. The first cell output that differs from what its inputs give is therefore the
combinational cell ``_113593_``, in the ``clk`` domain, fed only by the ``upd_data`` port.
No flop or SRAM output differs before it.

Cause
-----

The compiled model that sign-off builds assigns this net in its initial settle code only.
In the generated C++ the net is written once, in a cold ``stl`` function evaluated at time
zero, and never in the code that runs each cycle, so it keeps its time-zero value of 0. The
bench writes ``upd_data`` from a class through a virtual interface, and the net depends on
nothing else, so no event of the run brings it up to date. With the decode stuck at 0, no
read-back beat is seen as a read. ``read_block`` never sets, the stream is not held for the
response, and the response falls behind later quote packets, which is the error that the
four runs report. The bench runs faster for the same reason, hence the 51 cycles.

A third monitor compared the AND3's output with the decode of its own inputs at every
falling edge, in sign-off's build of the synthesized netlist, for the failing runs and two
passing ones, from all ones and from a random start (``+verilator+rand+reset+2``). In every
run the output disagrees with its inputs from the first read-back beat on, whenever a
read-back beat is at the port, and the same from both starts:

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 18 22

   * - Run
     - First cycle
     - Cycles stale
     - Cycles run
     - Bench
   * - ``cases``
     - 2,789
     - 2,820
     - 44,554
     - FAIL
   * - ``random``, seed 1
     - 5,375
     - 1,279
     - 15,134
     - FAIL
   * - ``random``, seed 2
     - 5,630
     - 906
     - 14,419
     - FAIL
   * - ``conflicts``
     - 16,096
     - 1,127
     - 19,428
     - FAIL
   * - ``config``
     - 286
     - 4,882
     - 203,585
     - PASS
   * - ``workload``
     - 12,514
     - 209
     - 12,723
     - PASS

``config`` and ``workload`` pass even so: none of their checks caught a response out of
order. Why their traffic hides it was not looked into.

The block's synthesized netlist folds the same decode into an ``AND5x1`` (``_068589_``) with
register outputs among its inputs. That cell is evaluated every cycle, so the block's
gate-level runs pass. The routed netlist of the derivative keeps ``_113593_`` with the same
inputs.

What was ruled out
------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Suspect
     - What was run and what it showed
   * - Lane count
     - The bench's header line reads ``2 pricing lanes`` in both the netlist and the RTL
       run, and both builds carry ``-DSEAMOUNT_PRICING_LANES=2``.
   * - SRAM models
     - Both runs compile the same model file: the kit's model of the 256x64 bank and the
       project's models of the 128x64 and 64x256 tables. No SRAM pin lies in the cone of
       ``_113593_``.
   * - Tie cells, clock gates, latches
     - The cone of ``ready`` and ``read_block`` back to the ports holds no tie cell, clock
       gate or latch. Both registers are clocked by ``clk`` directly.
   * - Scan inputs
     - The bench ties ``scan_en`` and ``scan_in`` to 0, and both registers sit in the same
       state in both runs up to cycle 2789.
   * - Start values
     - The repeated run starts from all ones. Sign-off's logs show the same error at the
       same time from all ones and from its three random starts, and the ports agree from
       the end of reset until cycle 2789.
   * - The netlist and sign-off's cell rendering
     - The same flattened file that sign-off simulates (its ``flat.sv`` with its
       ``models.sv``) passes ``cases`` from a random start in the project's four-state
       simulator, with the first checkpoint at 4,371.7 ns as in the RTL and every figure as
       with the kit's cell models. Equivalence of both netlists with the RTL is proven.

Result
------

The fault is in the simulator build that sign-off makes, not in the design, so the RTL is
unchanged. ``signoff/pending`` keys one ``tool:`` row to each failing run and netlist
(``seamount2:gatesim:synth/test=cases`` and so on), naming the cell, the signal and the
cycle. Any other gate-level run that fails, on either netlist, still fails sign-off.
``tools/gate_sim.sh`` runs the locked bench on both netlists in the project's simulator in
its place.

The stand-in
------------

``tools/gate_sim.sh`` runs the four failing runs on the synthesized netlist and on the hand-off
netlist, which is written from the same routed database as sign-off's final netlist and holds
the same 90,830 instances by name (90,818 standard cells and 12 macros, compared on the frozen
layout). Each run goes
from X in four states and from all ones and a random start in two states, which meets
sign-off's start of all ones and one of its three random seeds. On the synthesized netlist of
the frozen derivative, four at a time beside a whole sign-off run of the block:

.. list-table::
   :header-rows: 1

   * - Run
     - From X
     - From all ones
     - From a random start
   * - ``cases``
     - pass, 11 s
     - pass, 601 s
     - pass, 677 s
   * - ``random``, seed 1
     - pass, 6 s
     - pass, 629 s
     - pass, 625 s
   * - ``random``, seed 2
     - pass, 7 s
     - pass, 543 s
     - pass, 598 s
   * - ``conflicts``
     - pass, 15 s
     - pass, 351 s
     - pass, 333 s

The two-state runs are slow in the project's simulator, so the twelve runs of one netlist take
about 22 minutes four at a time, at up to 7 GB each. The routed netlist's runs were stopped
here to leave memory to a sign-off run beside them; the release run makes them.

Not covered: a reduced example outside the design was written with the same construct (a
three-input AND of bits written from a class through a virtual interface) and the same
build options, and it was evaluated correctly, so the condition under which the simulator
drops the net from its per-cycle code was not isolated further.

The 900 MHz revision
--------------------

A ``--only gatesim`` run of ``seamount2-eco`` on the last round's layout (``dual2``, commit
7c555b0's change lists, 12.7 minutes with six jobs) failed the same four runs on both
netlists, from all ones and from each of its three random starts, and passed the other 16
items:

.. code-block:: text

   FAIL  gatesim      16 of 24 items passed, 762 s
         fail final/test=cases: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at
         50084.800 ns (cases): read-back response (target 3 address d, read in cycle 43492, 3
         cycles after the last commit) came 60 cycles after the read, behind 4 quote packets

The synthesized netlist is the derivative's file byte for byte (digest 45f4868b..., as in
release 2.0), so its four rows cite the derivative's evidence above. For the final netlist we
repeated the stale-net monitor: sign-off's own build command for the revision's final
netlist, with the same options, ``flat.sv`` and ``models.sv``, and one more file that binds a
monitor to ``seamount``. At every falling edge of ``clk`` it compares the AND3's output net
(``_113593_`` in sign-off's flattened file) with the AND of its three input nets, and prints
the first cycle where they differ. The runs start from all ones, as sign-off's ``ones`` runs
do. No round touched ``_113593_``, ``_086308_`` or any cell on their inputs.

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 18 18

   * - Run
     - First cycle stale
     - Cycles stale
     - Cycles run
     - Bench
   * - ``cases``
     - 2,789 (3,207.0 ns)
     - 2,837
     - 44,554
     - FAIL
   * - ``random``, seed 1
     - 5,375 (6,181.0 ns)
     - 1,334
     - 15,134
     - FAIL
   * - ``random``, seed 2
     - 5,630 (6,475.0 ns)
     - 914
     - 14,419
     - FAIL
   * - ``conflicts``
     - 16,096 (18,510.0 ns)
     - 1,127
     - 19,428
     - FAIL

Each first stale cycle is the derivative's, and in each the output reads 0 with all three
inputs at 1. The revision's eight ``tool:`` rows in ``signoff/pending`` are keyed
``seamount2-eco:gatesim:ITEM``, one for each item this run showed failing. The stand-in runs
the four runs on the revision's hand-off netlist from X, all ones and a random start
(``make signoff-seamount2-eco``); the synthesized netlist's runs are the derivative's, on the
same file, and are not repeated.
