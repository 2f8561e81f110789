Hand-off views of both revisions
================================

The block ships in two revisions on one outline: the 870 MHz base (clk at
1149 ps) and the 900 MHz ECO revision (1111 ps), made by timing ECO rounds on
the base's routed database. ``make handoff`` now writes the views of both, and
reads them back as the chip level would before it calls them done.

What is built
-------------

``make handoff-base`` writes into ``build/flow/handoff/`` from
``build/flow/7_route.odb``, and ``make handoff-eco`` into ``build/eco/handoff/``
from ``ECO_FINAL_ODB``, ``ECO_FINAL_GDS`` and ``ECO_PERIOD_PS``. The rules are
one make macro in ``flow/handoff.mk``, called for the base there and for the
ECO revision in ``eco/eco.mk``, which points it at the last ECO round. Before
the rounds existed the ECO variables pointed at the base's database and GDS at
1111 ps, which is how both runs below were first made.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``seamount.gds``
     - Copy of the routed GDS
   * - ``seamount.lef``
     - Abstract with the pins and the blocked layers
   * - ``seamount.v``
     - Netlist without physical-only cells. Its first line says so and counts
       them (base: 4,248 taps and 423,168 fill cells; the layout holds no
       decaps)
   * - ``seamount_slow.lib``, ``_typical``, ``_fast``
     - Timing models of the functional mode at SS, TT and FF, each corner in a
       session of its own
   * - ``seamount_slow.spef``, ``_typical``, ``_fast``
     - Extracted parasitics, written in the same session as each model
   * - ``seamount_func.sdc``, ``seamount_shift.sdc``
     - Each mode's SDC as read on the routed block (propagated clocks, port
       budgets from the mean clock arrival on the SS extraction), without the
       input driver, written by ``write_sdc``
   * - ``check_views.txt``
     - The read-back check's report, kept only when it passes

The per-corner SDCs of the earlier hand-off are gone. The SDC differs between
corners only in the register that the port budgets count from, so each mode's
SDC is now written once, picked at SS.

Models were timed on bare pins
------------------------------

The first read-back of the base failed on almost every arc. The old session
extracted the parasitics and wrote the SPEF, but the extraction hands nothing to
the timer until the SPEF is read back, so every model and the SDC's budget
register had been timed without wires. ``flow/handoff.tcl`` now reads the SPEF
back before it reads the SDC. The table compares the old and the new SS model
with the same routed block, at the 5 ps tolerance below, both read at the
SDC's load alone (the ``scan_out[2]`` section below explains the last three
misses).

.. list-table::
   :header-rows: 1

   * - SS model
     - Setup arcs off
     - Worst setup difference
     - Clock-to-output arcs off
     - Worst clock-to-output difference
   * - Before (no SPEF read)
     - 218 of 224
     - -120.4 ps (``host_resp_ready``)
     - 1,084 of 1,084
     - -240.8 ps (``quote_valid``)
   * - After
     - 0 of 224
     - ±0.01 ps
     - 3 of 1,084
     - -6.8 ps (``scan_out[2]``)

Any model or hand-off SDC taken from an earlier ``make handoff`` carries the
old error and must be written again.

Read-back check
---------------

Each revision is read back in fresh sessions of the router. The first reads
the views as the chip level does: the technology and cell LEFs with the
abstract, the three models, and the netlist linked on the SS cells, then both
mode SDCs on that netlist. The second times the routed database with its own SS
SPEF and the functional SDC as the models were written (no input driver). For
every input it measures the setup requirement from the clock port (data delay
from the port, less the capture clock's delay, plus the flop's setup time), and
for every output the latest and earliest clock-to-output from the clock port.
``flow/check_views.py`` then compares the pins of the LEF, each model and the
netlist (names and directions) with the block's ports, and each SS arc with the
block's own figure. It exits 1 on any miss, a missing file or a report line it
cannot parse.

Two things in the block's session are set to match what a model can hold. The
bound of 1000 ps on the reset inputs is taken back, because a model has no path
exceptions, so ``rst_n`` and ``host_rst_n`` are compared as clocked setup. The
model's clock-to-output arcs leave out the block's ±5% delay derates, which the
chip level applies to them with its own, while the setup arcs keep them. So
setup is compared with the derates and clock-to-output without them. With the
derates the block's clock-to-output is 1.049 to 1.050 times the model's late
arc, so a chip level that times this block without the same derates would be
about 5% optimistic at the outputs.

The model's clock-to-output tables are indexed by the whole capacitance of the
net that the output drives, as the chip level's timer sums it. That sum holds
the model's own pin capacitance, which is the block's wire from its output
buffer to the port (2.31 fF at ``scan_out[2]``, a median of 0.42 fF over the
271 outputs).
So each arc is read at the SDC's port load of 10 fF plus the pin capacitance
of the model, taken for the arc's edge and for min or max.

The tolerance is 5 ps. Setup is read at the table's first point (zero clock and
data slews, as in the SDC without a driver), so it should agree to the 0.01 ps
that the model prints, and it does. Clock-to-output falls between load points
that are up to 40 fF apart, and the interpolation over that span leaves up to
0.8 ps. We judge 5 ps small enough for the chip level to absorb: it is a
seventh of the core clock's setup uncertainty (34.5 ps) and under 3% of the
shortest clock-to-output compared (175 ps).

Results
-------

The base passes with every arc within 0.80 ps. The models, SPEF, SDCs, LEF and
netlist of this run are equal byte for byte to those of the earlier run, which
failed only because the check read the tables at the wrong load.

.. code-block:: text

   lef              422 pins, 0 missing, 0 extra, 0 turned
   liberty slow     422 pins, 0 missing, 0 extra, 0 turned
   netlist          422 pins, 0 missing, 0 extra, 0 turned
   sdc              func read with 2 clocks, shift read with 2 clocks
   clock_to_output max: the block with its derates is 1.049 to 1.050 times the model's arc
   arcs compared    1308, tolerance 5.00 ps
   ports untimed    37: scan_en upd_data[64] upd_data[65] upd_data[66] upd_data[67] upd_data[68] ...
     setup upd_data[23] clk rise max                  model    -57.13 block    -57.12   -0.01
     clock_to_output quote_valid clk rise max         model    676.90 block    676.10   +0.80
     clock_to_output scan_out[2] clk rise min         model    391.16 block    391.54   -0.38
   PASS 0 misses

The 37 untimed inputs are ``scan_en``, held by case analysis, and the unused
``upd_data[99:64]``.

The ``scan_out[2]`` miss
~~~~~~~~~~~~~~~~~~~~~~~~

The first read-back failed on three arcs of ``scan_out[2]``, with the model
5.1 to 6.8 ps under the block, and ``quote_data[120]`` and ``[121]`` were next
at 4 to 5 ps. The model was right and the check was not. Its tables start at
a load of 2.3141 fF, the pin's own capacitance, which is the point with no
load outside the block. The check read them at the SDC's 10 fF, where the
block is timed with 12.31 fF on the net (10 fF at the port and 2.31 fF of
wire). The difference at each port follows its pin capacitance, and at the
slope of ``scan_out[2]`` between 5.76 and 46.08 fF (2.78 ps/fF) the 2.31 fF
give 6.43 of the 6.45 ps.

Three sessions showed it. First, the block timed with the port load set so
that the net holds each of the table's load points gives the table within
0.35 ps (``scan_out[2]``, clk rise max, zero clock slew):

.. list-table::
   :header-rows: 1

   * - Net capacitance
     - Load at the port
     - Block
     - Model
   * - 2.31 fF
     - 0
     - 387.37 ps
     - 387.72 ps
   * - 5.76 fF
     - 3.45 fF
     - 398.03 ps
     - 398.37 ps
   * - 46.08 fF
     - 43.77 fF
     - 510.06 ps
     - 510.40 ps

The earlier record had set the port load to the table's load points, which
put 2.31 fF more on the net than the table assumed, and so it found the same
offset at every point. Second, a chip-level session of a small top that
instantiates the SS model, with 10 fF on the port, reports 12.314 fF on the
net and 416.58 ps at ``scan_out[2]``, against 416.60 ps in the block, in the
router's timer and in OpenSTA alike. Third, the model written from a session
that reads the SPEF without extracting first, and again with the derates
removed, is the same as the hand-off model, so neither the extraction in the
session nor the derates play a part. None of the model writer's settings were
changed.

.. list-table::
   :header-rows: 1

   * - Clock-to-output arcs read at
     - Arcs off at 5 ps
     - Worst difference
   * - SDC load (10 fF)
     - 3 of 1,084
     - -6.81 ps (``scan_out[2]`` rise min)
   * - SDC load and the model's pin capacitance
     - 0 of 1,084
     - +0.80 ps (``quote_valid`` rise max)

The routed netlist of the base still shifts every scan chain (``make
scan-check`` on ``build/flow/handoff/seamount.v``, SCAN SHIFT PASS).

Run times
---------

Each step was run alone at ``THREADS=4``, on the base and on the ECO
variables, with the routed layout already built.

.. list-table::
   :header-rows: 1

   * - Step
     - Base
     - ECO
   * - GDS copy
     - 0.3 s
     - 0.3 s
   * - Abstract and netlist
     - 1.6 s
     - 2.2 s
   * - SS, TT, FF models and SPEF
     - 16.8, 17.7, 17.4 s
     - 16.7, 17.0, 17.3 s
   * - Functional and shift SDC
     - 3.8, 3.4 s
     - 4.4, 3.2 s
   * - Read-back of the views
     - 0.9 s
     - 1.0 s
   * - Block's port timing at SS
     - 5.3 s
     - 4.2 s
   * - Comparison
     - 0.8 s
     - 0.8 s

Seen failing
------------

On copies of the base views, each with one fault, the check exits 1 and names
the fault. The first five were run on the first read-back, beside its three
misses at ``scan_out[2]``, and the last on the check that reads the pin
capacitance:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Broken input
     - Result
   * - SS model without the pin group of ``upd_ready``
     - "liberty slow: port upd_ready missing", and four "timed in the block,
       no arc in the model" for its clock-to-output
   * - SS model with the first setup value of ``upd_data[5]`` rising moved
       from -53.54 to -43.54 ps
     - "setup upd_data[5] clk rise max: model -43.54 ps, block -53.54 ps,
       difference +10.00 ps"
   * - The SS model that the old session wrote
     - 1,302 misses
   * - A block report with the line ``setup upd_data[5] clk rise n/a``
     - "unparsed line"
   * - A model path that does not exist
     - "No such file or directory"
   * - SS model with the capacitance of ``scan_out[2]`` set to 0
     - The three misses of the first read-back, for example "clock_to_output
       scan_out[2] clk rise max: model 410.15 ps, block 416.60 ps, difference
       -6.45 ps"

Not checked
-----------

Hold arcs, the clock tree and pulse-width arcs, pin capacitances and limits are
read but not compared (an output's capacitance only sets the load at which its
arcs are read), and the TT and FF models are checked for their pins only. No
model is written for the shift mode. The SDCs are only read on the netlist,
which stops on a missing object but not on a warning, and the GDS is copied
without a comparison with the abstract.

Once ECO round 1 existed, ``make handoff-eco`` wrote the ECO revision's views
from round 1's database and read them back with the corrected check: 422 pins
in every view, 1,308 arcs compared, ``PASS 0 misses``, the worst arc 0.80 ps
from the block (``quote_valid``, clock-to-output, rising). The
round swapped six cells inside the lane and moved nothing, so its port arcs
equal the base's.

Release 1.1
-----------

The views of both revisions are now written from their final layouts
(``shared1`` for the base, ``round1`` for the 900 MHz revision) with the SRAM
corner model: each corner's model session sets ``SIGNOFF_ROLE`` to its own
corner and the SDC session takes the slow factors late and the fast ones
early. In the clean run of the release candidate the base revision's views
read back with 422 pins in every view and 1,308 arcs compared, ``PASS 0
misses``, the worst arc again 0.80 ps from the block (``quote_valid``,
clock-to-output, rising). No compared arc passes through an SRAM, so the
model left them as they were. The new buffers behind ``host_req_spread[5:0]``
lower the hold times that the FF model asks there by about 11 ps (for
``host_req_spread[1]`` from 7.25 to -3.49 ps at the smallest slews), but hold
arcs are among those not compared.

Release 1.2
-----------

``make handoff-950`` wrote the speed grade's views from round ``speed5`` at
1052 ps, with the SLVT flop libraries read beside the LVT ones, since 78 of
its flops are SLVT. They read back with 422 pins in every view and 1,308
arcs compared, ``PASS 0 misses``, the worst arc 0.80 ps from the block
(``quote_valid``, clock-to-output, rising). The rounds changed no cell on a
port path, so the port arcs equal the 900 MHz revision's; the models differ
inside, in the cells that the rounds swapped or resized.
