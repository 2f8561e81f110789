Two surviving control mutants with one lane
===========================================

The last whole sign-off run left two control mutants alive, rows 100 and 102
of its ``mutants.csv``. Both survive every bench run, and with one pricing
lane neither can change an output, so we prove them equivalent instead of
writing a test.

* Mutant 100 holds ``u_quote.g_side[1].queue_write[1]`` at 0 where it enters
  ``queue_write + 2'(push)`` (``rtl/quote_out.sv`` line 118), the write
  pointer of the ask-side result queue.
* Mutant 102 holds ``stage_first[0]`` at 1 as the load condition of
  ``u_fetch.job_reciprocal`` only (``rtl/leg_fetch.sv`` line 344), so the
  register follows the held definition in every cycle.

The proofs are the tasks of ``formal/one_lane.sby``, run by SBY on the
unchanged RTL read with ``read_slang``. ``make proofs`` runs them and fails
when a task fails or is undecided (each task times out after 900 s), and
``make proofs-self-test`` runs the injected differences, which must fail.
Neither target is part of CI.

Proof model
-----------

``formal/one_lane_proof.sv`` instantiates ``def_table``, ``leg_fetch``,
``leg_crossbar``, ``pricing_lane`` and ``quote_out`` as the top connects
them. Everything around them is a free input in every cycle, which only adds
behaviour: the definition macro's read data, every configuration access and
clear of the table, the fetch grant and the bank data, the read-back inputs,
``book_taken`` and ``quote_ready``. The scheduler is replaced by its own rule
that a dispatch needs ``engine_ready``, with the pick, the credit and the
other conditions left free. Reset is free too, except that the model starts
in reset, and flops without reset start at any value.

The proofs assume the following:

* one lane (``PRICING_LANES`` = 1, as frozen);
* ``scan_en`` low, as sign-off holds it, since scan mode opens every clock
  gate;
* the design starts in reset, like sign-off's own mutant analysis;
* ``clk`` low in the model. ``formalff -declockgate`` turns each gated flop
  into a flop with an enable on the proof's single clock, and the low clock
  keeps the gate latch transparent, so a flop loads on its enable of the same
  cycle as behind the real gate.

Tasks
-----

Each claim group is asserted in one task and assumed in the later tasks that
need it, on the same model, so nothing is assumed that is not proved first.
Times are from one ``make proofs`` run (79 s in all), with ABC's PDR (``abc pdr``,
counterexamples checked with z3) and z3 for the cover task.

.. list-table::
   :header-rows: 1
   :widths: 16 48 20 16

   * - Task
     - Claim
     - Assumes
     - Result
   * - ``job_close``
     - At a job pulse the lane has every level 3 of the last job and no job without levels pending
     - nothing
     - PASS, 9 s
   * - ``walk_bank``
     - A walk reads a job bank that a job pulse loaded since reset, takes banks 1 and 0 in turn and starts at least 4 cycles after a walk or reset
     - ``job_close``
     - PASS, 3 s
   * - ``walk_side``
     - Jobs take bid and ask in turn with the job bank, bank 1 holds bid and bank 0 ask, so walks take bid and ask in turn
     - ``walk_bank``
     - PASS, 5 s
   * - ``ask_queue``
     - With the lane cut at the walk start, the ask queue is never pushed and its write pointer bit 1 stays 0
     - walk order and spacing
     - PASS, 3 s
   * - ``job_reciprocal``
     - At every job pulse, ``job_reciprocal`` equals the mutant's register
     - nothing
     - PASS, 3 s
   * - ``reach``
     - Cover: with all the claims assumed, an ask walk and an ask result that pairs with a queued bid result are reached
     - all claims
     - reached at steps 16 and 22, 56 s

Mutant 100 follows from ``ask_queue``. With one lane an ask result always
finds the bid result of its level waiting in the bid queue, so it pairs in the
cycle it arrives and bypasses the ask queue. ``push`` never rises, the
pointer stays at 0, and the mutant's adder sees the same operands as the
original in every cycle after reset.

Mutant 102 follows from ``job_reciprocal`` and the bank claim of
``walk_bank``. The only reader of ``job_reciprocal`` is the lane's pair of job
banks, whose gates open on a job pulse or in reset. The two designs agree at
every pulse, and a bank loaded in reset is never walked, so
``round_reciprocal_q`` and everything after it are the same. That the banks
and ``round_reciprocal_q`` have no other load is read from the RTL and not
proved.

Deliberate failures
-------------------

``make proofs-self-test`` runs two tasks, which both fail as they must (6 s):

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Task
     - Injected difference
     - Result
   * - ``bid_queue``
     - ``ask_queue`` aimed at the bid queue, the same mutant where it is not equivalent
     - FAIL at step 9, the pointer bit is 1 once two bid results are queued
   * - ``raw_definition``
     - the mutant's register loads the table's raw read data instead of the held definition
     - FAIL at step 5, at the first job pulse

The targets fail as well on a wrong verdict: ``make proofs
PROOF_TASKS=bid_queue`` and ``make proofs-self-test
PROOF_FAIL_TASKS=job_reciprocal`` both stop with an error. Both self-test
tasks run with z3 through ``smtbmc``. PDR also finds the counterexample of
``raw_definition``, but the installed SBY stops while converting it
(``yosys-witness`` meets an AIGER input that its map leaves out), so such a
task ends in ERROR and not FAIL.

Ask-side queue in the netlist
-----------------------------

In the one-lane netlist of ``make synth`` (49,816 cells), the ask-side queue
keeps these flops, counted by name in ``build/synth/seamount.v`` with the
areas of the SS Liberty of ``SLOW_LIBS``:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Cell
     - Area (um2)
   * - ``u_quote.g_side[1].queue[0..3]``, bits 57 to 0
     - 232
     - DFFHQNx1_ASAP7_75t_L
     - 67.65
   * - ``queue_count``, ``queue_read``, ``queue_write``
     - 7
     - DFFHQNx1_ASAP7_75t_L
     - 2.04

The RTL gives 4 x 66 bits. Synthesis removed bits 65 to 58 of each entry (the
ask result's spread and level), which no quote beat uses, and kept the other
232. None of them ever holds data with one lane, because ``ask_queue`` shows
that the ask queue is never written. Its seven pointer and count flops stay
at 0. The enable and read multiplexers of the queue are kept as well but
carry no name in the netlist, so they are not counted. The count was taken
with::

    grep -oE '^ *DFF\w+ +\\u_quote\.g_side\[1\]\.queue\[' build/synth/seamount.v | wc -l

What failed or went unchecked
-----------------------------

The first proof of mutant 100 asked for the ask queue's push in one task on
the whole model. PDR had not finished after 25 minutes (frame 38), so it was
split into the tasks above.

The first model left the definition macro's output undriven. After
flattening, Yosys tied that net to a constant x, which let ``def_table`` and
``leg_fetch`` see different table data and gave ``job_close`` a false
counterexample. The macro is now a black box that ``cutpoint -blackbox``
turns into a free input, and every task was rerun.

Scan mode, the design before its first reset and two lanes (which use the ask
queue) are not covered. The bench was not rerun, since no RTL or bench file
changed. Sign-off's own mutant run still draws these two mutants, and it will
list them as survivors unless its own analysis decides them within its time.
