Own checks seen to fail
=======================

Each check that the project writes was run once on a deliberately broken
input, made in ``build/`` and never committed, to show that it can fail. The
sign-off command's own checks are not in this list.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Broken input
     - Result
   * - Floorplan and scan check (``flow/check_floorplan.py``)
     - Placed DEF of the two-lane run with the bid book bank turned R180 and
       ``upd_data[5]`` moved to the east edge
     - Exit 1: "u_book.u_bank_bid.u_macro is oriented S", "has its pins
       against the core edge", "upd_data[5] is on the right edge, not the
       left"
   * - Floorplan and scan check, chains
     - The same DEF with chain 7 ending on the first stage of a synchronizer
     - Exit 1: "chain 7 ends on ... the first stage of a synchronizer from
       clk" (the hand edit also broke the chain, which was reported too)
   * - CI layout checks (``flow/ci_checks.tcl``)
     - A constraint that matches nothing, plus the turned macro
     - Exit 1 with STA-0363 and STA-0473, "is turned R180", off-grid and rows
       in the halo
   * - CI layout checks
     - The functional SDC without the quote output delays
     - Exit 1: "129 output ports missing set_output_delay"
   * - Four-state reset check (``tools/reset_check.sh``)
     - A copy of ``quote_out`` whose output valid register has lost its
       reset
     - "RESET CHECK FAIL"; CI runs this self-test on every landing
   * - Equivalence of the stitched netlist (``make equivalence``)
     - The netlist with one AND2 changed to OR2
     - Not proved: no answer after 17.7 minutes (exit 2), which the make rule
       counts as a failure
   * - Pricing lane unit test (``tests/lane/run_lane_test.py``)
     - A copy of the expected results with one result changed
     - The unit test fails; it also caught seven hand-made RTL faults
   * - Reference model self-checks (``model/test_model.py``)
     - A copy of the model with floor and ceiling swapped
     - 9 of 31 tests fail
   * - Clock insertion and skew check (``flow/check_clock_tree.py``)
     - The arrivals of the first tree judged against a skew limit of 10 ps,
       then against an insertion limit of 200 ps, and a copy of the SS
       report cut after 100 lines
     - Exit 1: "clk at slow: skew 41.1 ps over 10 ps" (and at TT and FF),
       "clk at slow: insertion 253.7 ps over 200 ps", "no pin count, the
       report is cut short"
   * - Scan shift check (``make scan-check``)
     - Copies of the one-lane stitched netlist with an SI moved to skip a
       flop, with an SI left open, and with a clock gate's SE tied low
     - "SCAN SHIFT FAIL" and exit 1 for each; the tracer reports the first
       two and the simulation all three. CI runs a self-test on an open SI
       on every landing
   * - Scan shift check on the routed netlist (``make signoff``)
     - The hand-off netlist of commit d0a2e0f with the scan input of one
       flop of chain 0 left open
     - Exit 1: "pin SI of u_cfg.staging[2][0]$_DFFE_PP_ is open", "614 scan
       flops are on no chain", chain 0 FAIL in the simulation
   * - SLVT share and utilization (``flow/check_cells.py``)
     - The routed DEF of commit d0a2e0f (12.7% SLVT) judged against a limit
       of 5%
     - Exit 1: "SLVT share over the limit"
   * - Fixed outline (``flow/floorplan.py --core``)
     - An outline of 230.3 x 142.560 um, off the 0.108 um grid
     - Exit 1: "core 230.3x142.560 is off the 0.108 x 2.16 um grid"
   * - ECO touched instances and sequential cells (``eco/touched.py``, in
       ``make eco``)
     - Round 1's DEF with one scan flop deleted, and round 1's DEF (6
       touched instances) judged against a budget of 5
     - Exit 1: "the count of sequential cells changed" (11,271 before,
       11,270 after), and "6 touched instances, above the budget of 5"
   * - ECO start layout (``eco/base.sha256`` in make, the ``start`` line in
       ``eco/apply.tcl``)
     - A wrong digest in ``eco/base.sha256``, and round 1's list applied to
       round 1's own result
     - make stops: "base layout ... differs from the one the ECO rounds start
       from"; the stage stops: "start layout ... has digest 63a2a2c2..., the
       change list was derived from 'f205536a...'"
   * - Hand-off views read back (``flow/check_views.py``, in ``make
       handoff``)
     - Copies of the base's views: the SS model without ``upd_ready``, with
       one setup value moved 10 ps, the model of the old session, a block
       report with an unparsed line, and a missing model
     - Exit 1 for each, naming the fault (`Hand-off views
       <handoff_views.rst>`_)
   * - ECO layout comparison (``eco/compare_layouts.py``, in ``make eco``)
     - Its ``--self-test`` on the frozen base and release 1.0's round 1:
       copies of the result with one untouched cell moved by a site, one
       untouched signal net's wire point moved, and one clock net's; by hand,
       a DEF cut short, a broken wire statement and an unlisted added cell.
       Round ``shared1`` without its list of rerouted nets, and round 1
       judged with that list
     - Each copy fails for exactly its fault and the real pair passes; the
       hand-made inputs exit 1; ``shared1`` without the list fails on
       ``_022506_`` and ``net2215``, and round 1 with it fails with "listed
       as rerouted but did not change"
   * - Touched budget counted both ways (``eco/touched.py``, in ``make
       eco-950``)
     - The speed grade's union of rounds (662 instances) against a budget
       of 600
     - Exit 1, failing on both counts: "662 distinct instances, above the
       budget of 600" and "662 kinds added up, above the budget of 600"
   * - Resize that no longer fits (``eco/apply.tcl``)
     - A first version of round ``speed4`` that grew two cells where the
       legalizer had to move them
     - The round stops: "remap6282 no longer fits its site after resizing,
       and the list does not move it", then the same for ``_076051_`` with
       both locations
   * - ECO layout comparison on a clock net
     - A first version of round ``speed5`` whose neighbor shift made the
       router move a via stack of ``clknet_0__012215_``
     - Exit 1: "clock net clknet_0__012215_ changed" (`Speed-grade rounds
       <grade_rounds.rst>`_)
   * - One-lane proofs (``make proofs-self-test``)
     - The ask-queue mutation applied to the bid queue, where it matters,
       and the reciprocal register loaded from the raw table output
     - Both tasks end FAIL, at steps 9 and 5 (`Two surviving control mutants
       <mutants_one_lane.rst>`_)
   * - Four-state gate-level runs of the derivative (``tools/gate_sim.sh``)
     - ``tools/gate_sim.sh self-test`` on the derivative's synthesized
       netlist with its tie-high cell made a tie-low, so that the ask lane
       prices the bid side
     - The bench fails all eight runs ("quote packet of spread 14 differs
       from the model"), and the self-test counts only runs that end in
       BENCH FAIL. A first version counted runs that could not start, and
       passed on a copy whose cell models it had lost; that was mended
       before the run above. With the starts of all ones and a random start
       added (commit 7bd20bf) the self-test runs the four runs from X, and
       the bench fails all four ("quote packet of spread 20 differs from the
       model")
   * - Lane fences (``flow/lane_fences.tcl``)
     - The derivative's fence file applied to the one-lane block's
       floorplan database, which lacks most fenced cells
     - The session stops: "lane fence lane0: 22832 of 29168 cells are not
       in the design"

   * - Two-lane proofs (``make proofs-self-test``)
     - The reciprocal register of the model loaded from the raw table
       output, at the job pulse and at the rounding register
     - Both tasks end FAIL, at steps 5 and 13 (`The reciprocal mutant with
       two lanes <mutants_two_lanes.rst>`_)
   * - Frozen digest of the derivative (``flow/flow.mk``)
     - ``make DESIGN=seamount2 FLOW_FROZEN_DIGEST=0000`` on the frozen
       layout
     - Make stops: "build/seamount2/flow/8_route_hold.def is not the frozen
       layout 0000"
   * - Hold cells by class (``flow/hold_cells.py``)
     - The block's routed DEF with a name prefix that no cell has
     - Exit 1: "hold cells: none found"
   * - Pins against the block's (``flow/compare_pins.py``, ``make
       seamount2-pins-check-derivative``)
     - A copy of the derivative's abstract with the names of
       ``quote_data[17]`` and ``quote_data[18]`` swapped
     - Exit 1: "east 130 pins against 130: 0 missing, 0 extra, order
       differs from pin 24", "PINS DIFFER on 1 edges"
   * - Clock pin count (``flow/check_clock_tree.py --pins``, each round of
       ``eco/seamount2.mk``)
     - The freeze layout's arrival report at SS, checked against 15,747
       ``clk`` pins
     - Exit 1: "FAIL clk at slow/extracted: 15748 clock pins, not 15747"
   * - Clock figures beside the freeze's (``flow/check_clock_tree.py
       --beside``)
     - A file with no figures in place of the freeze's check
     - Exit 1: "FAIL /tmp/empty.txt: no figures read"
   * - First start of the derivative's rounds (``eco/seamount2.mk``)
     - ``make DESIGN=seamount2 -W build/seamount2/flow/8_route_hold.def
       build/seamount2/eco/start.sha256 FLOW_FROZEN_DIGEST=0000``
     - Make stops: "build/seamount2/flow/8_route_hold.def is not the freeze
       layout 0000 that the rounds start from"; ``make seamount2-dual`` then
       rebuilt both rounds to their digests
   * - Release comparison (``flow/release_compare.py``, ``make
       release-compare-self-test``)
     - Release 2.0's input list with the first DEF digest changed in one
       character
     - Exit 1: "DIFFERS input build/eco/shared1/eco.def: 5c5c32d3f3dc6837, the
       earlier release read 0c5c32d3f3dc6837", "FAIL: 1 differences"

Not shown failing: the supply part of the CI layout checks, which only sees
the grid before the cells are in rows.
