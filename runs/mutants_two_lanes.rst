The reciprocal mutant with two lanes
====================================

Mutant 102 of *Two surviving control mutants with one lane* holds
``stage_first[0]`` at 1 as the load condition of ``u_fetch.job_reciprocal``
only (``rtl/leg_fetch.sv`` line 344), so the register follows the held
definition in every cycle. It also survives the derivative's bench with two
lanes. The one-lane proof does not carry over, because with two lanes the
fetch gives each spread a single job that both lanes take on the same pulse,
and the next definition may arrive after one job instead of after the bid
and the ask job. We prove the mutant equivalent with two lanes instead of
writing a test.

The proofs are the tasks of ``formal/two_lane.sby``, run by SBY on the
unchanged RTL read with ``read_slang -D SEAMOUNT_PRICING_LANES=2``. ``make
proofs`` and ``make proofs-self-test`` run them after the one-lane tasks.
Neither target is part of CI.

Proof model
-----------

``formal/two_lane_proof.sv`` connects ``def_table``, ``leg_fetch``,
``leg_crossbar``, both pricing lanes and ``quote_out`` as the top does with
two lanes, where ``u_lane1`` stands for ``g_lane1.u_lane1``. The model stops
at elaboration unless ``PRICING_LANES`` is 2. Its surroundings are free in
every cycle as in the one-lane model, and the scheduler keeps only its rule
that a dispatch needs ``engine_ready``.

The model rebuilds the mutant's side of the reciprocal path next to the
design. The mutant's register loads ``definition[192 +: 51]`` in every
cycle. For each lane, the mutant's two job banks load it on the enables of
the lane's own gates (the ``ENA`` input of each ``g_job_bank`` gate, which
includes the reset), and the mutant's rounding register takes the walked
bank on the lane's own ``walk_start`` and ``walk_bank``. This copy is exact
because ``job_reciprocal`` feeds nothing in a lane but its bank registers,
the bank registers feed only ``round_reciprocal_q``, and that feeds only the
rounder, so every control of the mutant equals the design's.

The proofs assume the following:

* two lanes (``SEAMOUNT_PRICING_LANES`` = 2);
* ``scan_en`` low, since scan mode opens every clock gate;
* the design starts in reset;
* ``clk`` low in the model, with ``formalff -declockgate``, as in the
  one-lane proofs;
* the two designs power up with the same values in the flops without reset.
  The model cannot share them, so a lane's comparison starts at its first
  walk after the initial cycle.

Tasks
-----

Times are from one ``make proofs`` run, whose two-lane tasks took 36 s.
Both claims are proved by ABC's PDR with counterexamples checked by z3, and
the cover task runs z3 through ``smtbmc``.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Task
     - Claim
     - Result
   * - ``job_pulse``
     - At every job pulse both lanes pulse, and ``job_reciprocal`` equals the mutant's register
     - PASS, 4 s
   * - ``round_reciprocal``
     - In both lanes, from the first walk on, ``round_reciprocal_q`` equals the mutant's in every cycle
     - PASS, 19 s
   * - ``reach``
     - Cover: lane 1 walks a second time, and results of both lanes pair in the quote queues
     - reached at steps 16 and 15, 13 s

``job_pulse`` is the one-lane claim with two lanes. ``round_reciprocal`` is
the stronger claim and needs no other task. It covers the bank that a reset
loads with the mutant's own value, the order of the walks and the spacing of
the jobs, which the one-lane record takes from its walk bank task. With the
rounder's inputs the same in every cycle, each lane gives the same results,
valid or not, and so does everything that ``quote_out`` forms from them.
That the rounder is the only reader is read from the RTL and not proved.

Deliberate failures
-------------------

``make proofs-self-test`` runs two two-lane tasks after the one-lane ones,
and all four fail as they must (22 s in all). The two-lane tasks load the
mutant's register from the table's raw read data instead of the held
definition.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Task
     - Injected difference
     - Result
   * - ``raw_definition``
     - ``job_pulse`` with the raw read data
     - FAIL at step 5, at the first job pulse, 4 s
   * - ``raw_round``
     - ``round_reciprocal`` with the raw read data
     - FAIL at step 13 in both lanes, after jobs at steps 5 and 9 and the walks of both lanes at step 12, 12 s

The targets fail on a wrong verdict as well: ``make proofs
PROOF_TASKS=raw_round@two_lane`` and ``make proofs-self-test
PROOF_FAIL_TASKS=round_reciprocal@two_lane`` both stop with an error.

We also ran four checks by hand on scratch copies, outside the targets.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Change
     - Task
     - Result
   * - RTL copy whose ``job_reciprocal`` loads the raw read data in every cycle
     - ``job_pulse``
     - FAIL at step 5
   * - The same RTL copy
     - ``round_reciprocal``
     - FAIL at step 13, both lanes
   * - Model copy with the bank enables of lane 0 swapped
     - ``round_reciprocal``
     - FAIL at step 13, lane 0
   * - RTL copy with the mutant itself
     - ``job_pulse``, ``round_reciprocal``
     - PASS, 3 s and 22 s

The RTL copies show that the design's own register is in the claims, and the
swapped enables show that the mutant's banks follow the lane's gates. The
mutant itself passes, as an equivalent mutant must, so it cannot serve as a
failing input.

What failed or went unchecked
-----------------------------

The first ``round_reciprocal`` counted a walk in the initial cycle, whose
bank holds its power-up value in the design and a different free value in
the model. PDR returned a failure that SBY could not convert into a trace,
so the task ended in ERROR as *Two surviving control mutants with one lane*
describes, and ``raw_round`` failed at step 1 on that walk. The comparison
now starts after the initial cycle, whose reset stops the walk pipeline.

With z3's array theory, ``raw_round`` took 264 s in one run and had not
finished after more than 14 minutes in another. The z3 tasks now run with
``--nomem``, which turns the memories into registers, and take seconds.

Yosys makes nine undriven bits free. Six are inputs of the model, and three
are the out-of-range entries of the read multiplexers of ``stage_first`` in
``leg_fetch``, which is only read at constant indices. The one-lane model has
the same three.

Scan mode, the design before its first reset and the rounder's cone after
its ``reciprocal`` input are not covered. The bench was not rerun, since no
RTL or bench file changed. Sign-off's own mutant run of the derivative will
still list the mutant as a survivor unless its analysis decides it within
its time.
