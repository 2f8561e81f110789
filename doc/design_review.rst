Seamount-IPE design review
==========================

Before design work began, the plan was reviewed by readers who had no part in
it and were given only the requirements and the plan. Each worked concrete
cases through it step by step (areas and pins against the floorplan, budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards), recomputed its budgets, and reported only faults that a case could
show. The plan was then fixed. Findings DR-23 to DR-26 came from a second
review of the revised plan, and DR-25 changed the fix of DR-04. Bench runs
are named by their plusargs, ``FIGURE`` lines are printed by
``+test=workload``, and the figures quoted are those with one pricing lane.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - A 3:2:1 crack with crude at 2, 4, 3 and 3 contracts, RBOB at 10 and
       heating oil at 1 on every level gave m = 0 on the first of four fixed
       allocator steps. Three implied levels came out where the ladder
       supports four.
     - serious
     - A fold carries each level's leftover contracts into the next, and a
       non-empty level whose folded count is zero is skipped. Every step
       then emits at least one lot.
     - ``+test=cases`` (the sub-lot fold case), the reference model's
       self-test
   * - DR-02
     - Weights held as binary fractions (RBOB 0.84 spread ticks per leg tick
       in 16 fraction bits) put a sum that lies exactly on 9,600 ticks at
       9,599.853, one tick low after rounding down.
     - serious
     - Integer weights in a base unit common to the spread, an integer tick
       divisor, and exact division by a reciprocal stored at commit with one
       remainder correction.
     - ``+test=cases`` (sums on a tick at the largest weights and divisor,
       and one tick either side of a multiple of D), the model's self-test
   * - DR-03
     - The lot-count divider needs 24 dependent trial subtractions of up to
       17 bits, which do not fit in the three cycles planned. A longer
       divider put the last quote beat at cycle 25 or 26.
     - serious
     - A divider of 13 radix-4 rows in four stages, with the weighted
       price formed in its last stage. The cycle table was re-cut so that
       the trigger entry feeds the pick and the first bank read comes from
       the definition table's output, which lets one lane meet 24 cycles.
     - ``+test=workload``, ``FIGURE quote_latency_cycles`` of 24 with one
       lane, at the specification's limit
   * - DR-04
     - RBOB bids of 25,000 then 24,999, with heating oil at 30,045 and crude
       at 8,000, give 3,206.30 and 3,206.02 spread ticks. Both adjacent
       levels round down to 3,206.
     - minor
     - Not merged. Both levels are reported, each with its exact quantity,
       which is a correct book. No requirement asks for distinct prices, and
       the merge first planned here pushed the latency past its limit
       (DR-25).
     - ``+test=cases`` (this example: two bid levels at 3,206 and two ask
       levels at 3,207, each with its own quantity)
   * - DR-05
     - With all four toggle bits at 1 after a snapshot, a core reset alone
       cleared the core's copies. The host saw a response it never asked
       for, and a request made during the core reset was never seen, so the
       host waited for ever. A host reset alone gave the mirror case.
     - serious
     - A four-phase level handshake. Each side sees the other's "in reset or
       clearing" state and, after its own reset, waits for the peer's level
       to be low. A request outstanding across a core reset ends with an
       aborted status.
     - ``+test=xfer_resets`` (each reset in each host cycle of a
       transfer), ``+test=core_reset`` and ``+test=host_reset`` (an access
       in the first cycle after each reset), ``+test=both_resets``
   * - DR-06
     - A core reset during the response beats cleared the 512-bit snapshot
       register. Later beats came out as zeros, and a host flop could sample
       the register as it changed.
     - serious
     - The crossing data registers are never reset and are loaded only
       between transfers.
     - ``+test=xfer_resets`` (a core reset in each host cycle of a
       transfer gives a whole snapshot or an aborted status, never a mix)
   * - DR-07
     - A host that was not reset asked for a spread six cycles after a core
       reset ended and read book entries that the clear had not yet reached.
     - serious
     - ``host_req_ready`` stays low through core reset and clear, and the
       clear owns every SRAM port until its last address.
     - ``+test=core_reset`` (a snapshot asked for during the reset sees
       only the cleared book), ``+test=xfer_resets`` (a request after the
       core reset reads no uncleared entry)
   * - DR-08
     - A definition with no valid leg, or with a ratio or lot multiple of 0,
       gave zero fetch rounds or a divide by zero. It either stalled every
       spread or published 16,777,215 lots at price 0.
     - serious
     - A priceable bit is formed at commit. A spread without it is not
       fetched, its book is written empty, its quote carries no levels, and
       the commit is counted in the status register.
     - ``+test=cases`` (no valid leg, ratio 0, lot multiple 0 and tick
       divisor 0), ``+test=config`` (status counters)
   * - DR-09
     - A book update between the words of a definition set the spread
       pending, and it was priced with new legs 0 and 1 and old legs 2
       and 3.
     - serious
     - The words go into a staging register. A commit writes the whole
       entry in one cycle and only then sets the spread pending.
     - ``+test=conflicts`` (an update between definition words, and a
       core reset between them)
   * - DR-10
     - The lanes' multipliers, dividers, level files and crossbar needed
       4,500 to 6,300 um2 in a 50 um band of 7,000 um2 (64 to 90%), while
       the strips beside the banks held nothing.
     - serious
     - The ladder banks form a north row and a south row. The crossbar and
       the lane's front end use the band between them, and the rest of the
       lane is in the east region.
     - Region densities in runs/, *First placement* (middle band at 51%)
       and *Placement density* (58 to 60% at a target density of 0.70),
       both on the two-lane netlist
   * - DR-11
     - Beats already inside the ingress could take the bank cycle promised
       to a fetch that had waited four cycles.
     - minor
     - ``upd_ready`` falls early enough that no beat inside the ingress
       needs that cycle.
     - ``+test=conflicts`` (updates on every cycle into one bank while
       spreads wait for it)
   * - DR-12
     - Popping the output FIFO on the registered ``quote_ready`` sent a
       beat twice.
     - minor
     - The FIFO pops on the port handshake. The registered copy serves only
       the credit check.
     - ``+test=conflicts`` (``quote_ready`` toggling, held low and random
       under a backlog)
   * - DR-13
     - A clock gate whose enable came from cleared state closed during
       reset, and its flops never saw the reset.
     - minor
     - The synchronized reset is ORed into every clock-gate enable.
     - Every bench run in the four-state simulator (an unknown control
       output fails the run once the first reset has acted)
   * - DR-14
     - At full rate the book banks are busy in every cycle, so each snapshot
       costs the engine 4 cycles.
     - minor
     - Stated in the specification. With one lane the book banks are free
       half of the time, so snapshots cost nothing.
     - ``+test=workload`` (``FIGURE spread_cycles_snapshots`` of 8.000, as
       without snapshots), ``+test=snapshot`` (at most 4 cycles a
       snapshot)
   * - DR-15
     - Four legs in one group take 16 fetch cycles a side, and the latency
       goes well past 24 cycles.
     - minor
     - The specification counts a shared group as contention. The plan
       gives the cost (48 cycles with four legs in one group and one lane).
     - ``+test=cases`` (four legs in one group: last beat at cycle 48, and
       32 and 16 cycles a spread with four and two legs in one group),
       ``+test=random +seed=1`` and ``+seed=2`` (shared groups at random),
       the model's self-test
   * - DR-16
     - Updates to levels 4 to 15 set spreads pending, although the walk
       never reads those levels.
     - minor
     - Only updates to levels 0 to 3 read the trigger entry.
     - ``+test=cases`` (updates to levels 4 to 15 give no quote packet)
   * - DR-17
     - A level delayed by a fetch that waited on a write could be used
       before it reached the lane.
     - minor
     - Each level carries a valid bit, and the allocator starts only once
       the job's last level is in the level file.
     - ``+test=conflicts`` (ladder writes on the bank of a running fetch,
       at each delay)
   * - DR-18
     - At full rate, read-back responses could wait without bound behind
       quote packets.
     - minor
     - A response waits for at most one quote packet.
     - ``+test=conflicts`` (read-backs under a backlog)
   * - DR-19
     - Under sustained updates the ladder writes land on banks that the
       fetch is reading, and the rate falls below the backlogged rate.
     - minor
     - None. Single-port banks cannot absorb writes at full read duty, and
       a write buffer would hide only bursts. The rate is specified without
       ladder writes, and the rate under updates is reported beside it.
     - ``+test=workload`` (``FIGURE spread_cycles_updates`` beside
       ``FIGURE spread_cycles``)
   * - DR-20
     - The SRAM inputs need about 50 ps of hold, one or two hold cells on
       each of the 1,077 SRAM input pins.
     - minor
     - The bank channels leave room for them, and the instance estimate
       allows up to about 2,150 of them.
     - Hold at the FF corner in sign-off and the hold-cell count in runs/,
       both not run yet (no routed layout)
   * - DR-21
     - The fakeram Liberty puts about 2.3 mW on each macro's clock pin, and
       sign-off adds the specification's 2.0 or 1.0 mW to it.
     - minor
     - The plan states that the IR-drop figure is conservative for that
       reason, by about 28 mW over the twelve macros.
     - Static IR drop in the sign-off report, not run yet (no routed
       layout)
   * - DR-22
     - The fakeram views are in ns and pF, and a tool that read one first
       would take the SDC in those units.
     - minor
     - Every tool reads a standard-cell library first, so the SDC stays in
       ps and fF.
     - Synthesis and placement timing reports in runs/, read in ps
   * - DR-23
     - A 3:2:1 crack selling 3 crude at 8,000 and buying 2 RBOB at 25,000
       and 1 heating oil at 26,000 came out at 134.20 $/bbl instead of
       26.40, because the weights left out the leg ratios.
     - serious
     - The leg weight is the ratio times the value of one leg tick in base
       units (300, 84 and 42, with a tick divisor of 300). The
       specification works this example through.
     - ``+test=cases`` (the crack at 2,640 ticks on both sides), the
       model's self-test
   * - DR-24
     - The host asks for spread 5 while the core waits behind
       ``quote_ready`` low. ``host_rst_n`` pulses and the host asks for
       spread 9. The core later loads spread 5's book and acknowledges, so
       the new request gets the old snapshot.
     - serious
     - The core cancels an unacknowledged request as soon as it sees the
       request low or the host in reset. The minimum host reset of 8
       ``host_clk`` cycles is long enough for the core to see it.
     - ``+test=xfer_resets`` (this case with the core held off by
       ``quote_ready`` low, and each reset swept over every host cycle of a
       transfer)
   * - DR-25
     - Leg A has levels 0 to 2 below one lot and 100 lots at level 3. Leg B
       has one lot at each of four levels, all rounding to one tick. The
       skipped levels and the equal-price merge together pushed the latency
       to 28 cycles.
     - serious
     - The merge is removed, since no requirement asks for it. Adjacent
       levels may carry the same price, each with its exact quantity. The
       allocator starts once the job's last level is in the level file, so
       this late-start case sets the fixed latency of every job.
     - ``+test=workload`` (``FIGURE quote_latency_cycles``, whose probes
       include spread 62 with a leg that starts at level 3),
       ``+test=cases`` (late start, equal prices)
   * - DR-26
     - Leg A needs 3 contracts a lot and has 4, 0, 5 and 0 contracts on its
       levels. Leg B has 10 lots at level 0. The plan both skipped the empty
       level, folding 4 and 5 into 3 lots, and stopped at it, giving 1 lot.
     - serious
     - Only a non-empty level whose folded count is zero is skipped. An
       empty level ends the leg and its leftover is discarded, so the
       example gives one lot.
     - ``+test=cases`` (this example, one lot on each side), the model's
       self-test

Findings on the implementation
------------------------------

A later reading of the repository at the signed-off base revision found the
faults below. Each has a fix or a written reason.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R-1
     - The make target and CI step of the equivalence check were named
       after the tool that runs it, outside ``tools/``.
     - minor
     - Renamed ``equivalence`` and ``ci-equivalence``. The tool's scripts
       are named in ``tools/tools.mk`` only.
     - ``make ci``
   * - R-2
     - No run record showed a timing path, so a reader could not see which
       logic set the clock.
     - minor
     - The records of runs that decide timing carry the worst setup paths
       at SS and hold paths at FF, start and end with slack.
     - ``runs/eco_start.rst``, ``runs/eco_round1.rst``
   * - R-3
     - Two control mutants (``quote_out.sv`` line 118, the ask-side queue's
       write pointer bit 1, and ``leg_fetch.sv`` line 344, the reciprocal's
       load condition) survived on a judgement made by simulation. Also,
       the one-lane netlist keeps 239 flops of the ask-side result queue
       (4 entries of 58 bits and its pointers) that never hold data.
     - minor
     - Both mutants are proved equivalent with one lane by ``make proofs``.
       The idle queue flops (69.7 um2) are an area-recovery candidate for a
       later revision; the frozen RTL keeps them.
     - ``make proofs``, ``make proofs-self-test``,
       ``runs/mutants_one_lane.rst``
   * - R-4
     - The flow reads hold 3.5 ps better than sign-off at FF (+7.9 against
       +4.4 ps), so an ECO repaired against the flow's figure could miss
       hold in sign-off.
     - serious
     - The gap was traced to the flow's extraction (9% more capacitance,
       which moves the clock arrivals at the trigger table), the order of
       wires and constraints, and the router's joint-input timing. The ECO
       rounds keep a hold floor that covers it.
     - ``runs/eco_start.rst``

Review of release 1.1
---------------------

Before the work on release 1.1 (the SRAM corner model, a hold floor and the
ECO rounds they call for), one reader with the requirements, the job and the
landed constraints, ECO scripts, sign-off configurations and run records
looked for faults in the job itself (DR-27 to DR-31). A reading of release
1.0 found R-6 to R-9.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-27
     - A margin added to ``constraints/seamount_common.sdc`` is read by the
       clock-tree and global-route stages and sits in the flow's and
       synthesis's stamps, so a clean ``make signoff`` would repair it
       inside the frozen flow. The routed DEF would lose its digest and the
       ECO stage would refuse it.
     - serious
     - The SRAM model is a file of its own, read only by sign-off's modes,
       the ECO rounds' timing and the hand-off views. Synthesis stamps name
       their three SDC files.
     - ``runs/release_1_1.rst`` (base digest from an empty build)
   * - DR-28
     - An uncertainty on the SRAM clock pins replaces the clock's on both
       sides in this timer, so ``-hold M`` there gives M instead of 8 + M
       and drops the setup uncertainty to zero at 1,077 SRAM inputs.
     - serious
     - The model is a cell derate on the SRAM library cells. No pin
       uncertainty is set.
     - ``runs/sram_model.rst`` (an SRAM setup and an SRAM hold path with
       their uncertainty and the scaled arcs)
   * - DR-29
     - The kit's flop hold times are within a few picoseconds of zero and
       change sign from TT to FF, so a hold factor from them would relieve
       the SRAM check. Their clock-to-output and setup rise 1.35 to 1.7
       times from TT to SS against the SDC's 1.10.
     - serious
     - Delay and setup factors per corner from the kit's cells (1.514 late
       and 1.610 setup at SS, 0.699 early at FF, OCV included), the typical
       hold time kept at every corner, and a hold floor on slack.
     - ``runs/sram_model.rst``, ``make sram-factors``
   * - DR-30
     - The SRAM inputs sit within a few picoseconds of a +10 ps floor, so a
       budget spent on them first could leave nothing for the functional
       and scan paths.
     - minor
     - Repairs in the order setup, hold at zero, then the floor on SRAM
       inputs, functional and scan endpoints, with 180 instances kept in
       reserve. The histogram before the changes had 10 endpoints under
       +10 ps and 38 under +12 ps, so one round of 38 buffers served.
     - ``runs/hold_floor.rst``
   * - DR-31
     - ``signoff-base`` and its views, scan shift and cell checks read the
       frozen base, and the ECO rounds were timed only at 1111 ps.
     - serious
     - The base revision is the last shared round's layout, and every check
       of the base reads it. Shared rounds are timed at 1149 and 1111 ps.
     - ``runs/release_1_1.rst``
   * - R-6
     - The SRAM derate of 10% at every corner is far kinder than the kit's
       own corner scaling, so SRAM paths were read about 90 ps optimistic
       at SS.
     - serious
     - The plan's clocking section derives the corner model, and sign-off,
       the ECO rounds and the views read it. Release 1.0 stays described as
       timed with the old model.
     - ``runs/sram_model.rst``
   * - R-7
     - ``make -n`` on ``signoff``, ``signoff-base``, ``signoff-eco`` or
       ``ci`` ran the whole recipe, a sign-off run included, because
       ``$(MAKE)`` shared a shell line with other commands.
     - minor
     - Each step is a target of its own, and the lines that call make do
       nothing else. ``make -n ci`` lists the steps without the timing loop.
     - ``make -n signoff`` and ``make -n ci`` print the steps and start
       nothing
   * - R-8
     - ``make signoff`` ran the four-state reset check twice.
     - minor
     - ``make signoff`` runs it once. ``signoff-base`` and ``signoff-eco``
       run it when called alone.
     - ``make -n signoff``
   * - R-9
     - The ECO stage's branch for added and resized cells had never run.
     - minor
     - Round ``shared1`` adds 38 hold buffers through it. No locked cell
       moved and no clock net changed. The router also rerouted two signal
       nets beside the new wires that no touched cell drives, so the round
       lists them in ``eco/shared1.rerouted``. Sign-off's routing, DRC and
       LVS ran on the result.
     - ``eco/compare_layouts.py`` in each round, ``runs/eco_shared1.rst``

Review of release 1.2
---------------------

Before the work on the 950 MHz speed grade, one reader with the
requirements, the plan, the job and the landed ECO scripts, sign-off
configurations, constraints and run records looked for faults in the job
(DR-32 to DR-36). A reading of release 1.1 found R-10 and R-11.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-32
     - Scaling the SRAM hold time at SS could put an SRAM input under the
       floor in the released revisions, and a new shared round would then
       throw away every speed round derived on round 1. A hold buffer timed
       only at 1149 and 1111 ps can fail setup at 1052 ps.
     - serious
     - The SS hold question was settled first. No SRAM input came near the
       floor (+58.2 ps at SS), so no shared round was needed and the
       released rounds rebuilt to their digests.
     - ``runs/sram_hold_ss.rst``
   * - DR-33
     - The ECO stage's resize destroyed every net's wires on the cell, a
       flop's clock leaf included, and a moved flop changes clock arrivals
       and scan wires. The stage had no move or fan-out split.
     - serious
     - Flops, latches, clock gates and cells on clock nets are neither
       resized nor moved (a Vt swap keeps wires and is open to flops). The
       stage gained a move to a named site, a buffer on a group of loads and
       a resize that leaves clock nets alone. ``shared1`` and ``round1``
       rebuild to their release 1.1 digests.
     - ``runs/grade_rounds.rst`` (rounds ``speed4`` and ``speed5``),
       ``runs/sram_hold_ss.rst``
   * - DR-34
     - The flow's extraction reads hold better than sign-off, and the Vt
       chooser tested one cell at a time, so two swaps on one short path
       could each pass and together fail.
     - serious
     - The chooser reads hold on sign-off's SPEF and adds up the FF
       speed-ups of all its picks on each hold path near the floor; the
       sizing trial times hold after every trial. Sign-off's hold after the
       last round is +10.9 ps.
     - ``runs/grade_rounds.rst``
   * - DR-35
     - The own check counts distinct instances while sign-off's share adds
       the kinds, so a cell resized and moved counts twice there.
     - minor
     - ``eco/touched.py`` prints and judges both counts against the budget,
       and a resized cell that the legalizer moves is refused unless its
       list moves it.
     - ``runs/grade_rounds.rst`` (662 both ways)
   * - DR-36
     - With a missed period on the pending list the new configuration is
       SIGNOFF OPEN, ``--release`` fails on it, and a key under the file's
       name would cover every variant.
     - minor
     - A miss would be keyed to ``seamount-950`` alone and the release run
       on the two released configurations. The period was met, so no such
       row exists.
     - ``runs/release_1_2.rst``
   * - R-10
     - The SRAM hold time was kept typical at SS, where a memory's hold time
       grows with its input latch's delays, so SS hold at the SRAM inputs
       was read optimistically.
     - minor
     - The hold time is scaled by 1.387 at SS (buffer ratio with OCV) on
       the early ``cell_check`` derate, which the timer applies to the hold
       check. Sessions with several corners keep the typical time, since
       FF binds there.
     - ``runs/sram_hold_ss.rst``, ``make sram-hold``
   * - R-11
     - The README and the plan gave three one-lane cell counts (49,816,
       49,828 and 50,031) without the run of each.
     - minor
     - Each figure now names its run: the first trial synthesis, the
       one-lane RTL's placement run, and sign-off's count of the frozen
       netlist.
     - README, the plan's section Size
   * - DR-37
     - The two-lane derivative could be frozen before it meets its clock: a
       freeze after one dirty run, with placed timing 57 ps short, would
       start near -69 ps, since the block lost about 12 ps from placement to
       sign-off, and its two-lane misses lay inside the lane.
     - serious
     - RTL freeze after the first full pass and the changes it calls for,
       netlist freeze only at sign-off at 870 MHz, and placed slack of at
       least +12 ps at 1149 ps before the clock tree, with the spare latency
       cycles open to register stages inside a lane. Lane fences in global
       placement gave +35.4 ps placed (+4.3 ps without them), and the pass
       called for no RTL change.
     - ``runs/seamount2_placement.rst``, ``runs/seamount2_first_pass.rst``
   * - DR-38
     - ``PRICING_LANES`` was a plain package parameter, so a define in the
       derivative's description left sign-off's bench at one lane, and
       synthesis, equivalence, the reset check and the simulator read no
       description at all.
     - serious
     - A define with 1 as its default, one make variable that reaches every
       tool of the derivative's build only, and the block's netlist shown
       byte-identical before its layouts are compared; the released
       configurations signed off again in full.
     - ``runs/seamount2_setup.rst``
   * - DR-39
     - The shared design table set ``design``, which sign-off takes once, so
       the derivative could not include it, and leaving it would judge the
       derivative on the one-lane description.
     - serious
     - Each configuration names its own description; ``seamount2.toml``
       includes the rest. ``signoff validate`` passes on all four.
     - ``runs/seamount2_setup.rst``
   * - DR-40
     - Tied-off spare cells for a later metal fix would break the rule that
       every cell serves the function, and the late change lists only timing
       changes.
     - serious
     - Removed from the plan. No spare cells are placed.
     - none
   * - DR-41
     - A whole sign-off of the derivative (about 98,000 instances after the
       tree and hold repair) could run the machine out of memory beside
       another run.
     - serious
     - Its sign-off runs alone with four jobs until the first run has
       measured its peak, and its own checks after it. The first run peaked
       at 23.6 GB of used memory.
     - ``runs/seamount2_first_pass.rst`` (peak memory)
   * - R-12
     - ``signoff/seamount_950.toml`` defaulted its layout to round 1, so a run
       without make's overrides signed off the 900 MHz layout against the
       950 MHz goals.
     - minor
     - Its defaults name ``speed5``; each configuration's defaults name its
       own layout.
     - ``runs/seamount2_setup.rst``
   * - R-13
     - The flow's extraction read setup worse than sign-off, so a derivative
       closed in the flow would be judged on other wires than sign-off's.
     - minor
     - On the base's worst 20 paths the gap is 7.3 ps (median), all of it
       capacitance on M2 to M5. The derivative's routed timing and clock
       check extract with each metal's capacitance scaled to sign-off's.
     - ``runs/rc_compare.rst``
   * - R-14
     - Hold was repaired before the wires existed: detailed routing took
       about 5 ps back, so sign-off read +4.1 ps at FF against the +10 ps
       floor after some 3,500 hold buffers, on the bid book bank's write
       data from quote FIFO entry 11.
     - serious
     - A stage after detailed routing repairs hold on the scaled extraction
       to 13 ps and reroutes only the changed nets; the earlier stages aim
       at the block's 10 ps. Flow and sign-off then agreed within 0.3 ps
       (+14.7 and +14.4 ps). Hold cells are reported by class: 5,527 on the
       frozen layout, 2,955 of them on scan inputs. Ordering the chains by
       clock arrival did not lower the count.
     - ``runs/seamount2_closure.rst``, the freeze run's hold at FF
   * - R-15
     - The derivative's tree was 9 ps later than the block's at SS, while
       the neighbours are balanced to the block.
     - moderate
     - The root buffer takes the largest cell after balancing, which moves
       every sink by the same 2.9 ps. On one basis (the scaled extraction)
       the frozen tree is 5.4 ps later than the block's at SS and 5.0 ps at
       TT and FF, with skew 28.8 ps; the rest follows from 42% more sinks
       on a larger die. The integration notes give every corner.
     - ``runs/seamount2_closure.rst``, the clock check at SS, TT and FF
   * - R-16
     - A control mutant (the job reciprocal loaded on every cycle) survived
       the two-lane bench, and the one-lane proof did not cover two lanes.
     - minor
     - Proved equivalent with two lanes by two claims and a cover; the
       self-test injects two differences that fail.
     - ``make proofs``, ``make proofs-self-test``,
       ``runs/mutants_two_lanes.rst``
   * - R-17
     - The gate-level row claimed a tool fault that no run had shown.
     - serious
     - In sign-off's simulation the netlist first leaves the RTL at cycle
       2789 of ``cases``, where the AND3 ``_113593_`` that decodes the
       read-back beat from ``upd_data`` reads 0 with all inputs at 1. The
       compiled model assigns that net only at time zero. Sign-off's own
       flattened netlist passes the run in the project's simulator. The
       design is not at fault and the RTL is unchanged.
     - ``runs/seamount2_gatesim.rst``
   * - DR-42
     - A true tool fault would have blocked the freeze and the release,
       since ``--release`` admits nothing open.
     - serious
     - The freeze is declared at the whole run that is PASS, or OPEN only
       on item-keyed ``tool:`` rows; ``--release`` runs only on a
       configuration that can pass it, and the README says plainly that the
       derivative is not signed off otherwise.
     - the freeze run (``runs/seamount2_closure.rst``)
   * - DR-43
     - One pending row over the whole gate-level check would hide a new
       failure of any run.
     - serious
     - One row per failing run and netlist (eight). The stand-in runs the
       four runs on both netlists from X, from all ones and from a random
       start, on the hand-off netlist, which holds the same instances as
       sign-off's final netlist.
     - the freeze run, ``make signoff-seamount2``
   * - DR-44
     - A command-line ``THREADS`` or ``SIGNOFF_JOBS`` overrode the
       derivative's pins, so one ``make signoff`` could rebuild it at another
       thread count and sign it off with more jobs than were measured.
     - serious
     - ``override`` pins 8 threads and 6 sign-off jobs in
       ``flow/seamount2.mk``; after the freeze, make refuses any routed DEF
       of the derivative but the frozen digest.
     - the release run
   * - DR-45
     - The ordered sign-off runs of a release would fill a session.
     - moderate
     - One sign-off run of each configuration, with the release bars where
       they can pass, inside one ``make signoff``; the derivative's flow and
       the stand-in's runs are timed before the release starts.
     - the release record
   * - DR-46
     - A hold stage after routing would leave the views, the clock check and
       the picture on the layout without its hold cells, and would change the
       block's frozen DEF if put into the shared routing script.
     - serious
     - The stage is enabled from the derivative's settings only, and its
       output is the layout that sign-off, the own checks, the views and the
       picture read. The block's routed DEF kept its digest after the change.
     - ``runs/seamount2_closure.rst``
   * - R-18
     - A fifth configuration and its stand-in do not fit one whole
       ``make signoff`` in a working day (release 2.0 took 4 h 09 min for
       four).
     - serious
     - The release signs off only what changed and shows by a script that
       nothing the other four rest on changed (DR-47); ``make signoff`` of all
       five is given as an estimate from measured parts.
     - ``runs/release_2_1.rst``
   * - R-19
     - The derivative had no 900 MHz revision: its frozen layout misses
       1111 ps by 13.9 ps in sign-off (16.8 ps in the flow), all in the
       lanes' dividers.
     - serious
     - Two timing ECO rounds on the frozen layout, 145 Vt swaps, give
       ``seamount2-eco`` +16.7 ps at 1111 ps in sign-off.
     - ``runs/seamount2_eco_rounds.rst``, the revision's whole sign-off
   * - R-20
     - The routed hold stage left 5,527 hold cells, 2,955 of them on scan
       inputs.
     - moderate
     - Frozen with the netlist and listed. The rounds add hold cells only
       where their own changes need them; ``dual1`` and ``dual2`` added none.
       A later layout of the derivative orders its chains by clock-tree leaf.
     - the rounds' hold-cell counts (``runs/seamount2_eco_rounds.rst``)
   * - R-21
     - The derivative's tree stays 0.6 ps beyond the 5 ps asked of it.
     - minor
     - Listed, with the figure at every corner in the integration notes. The
       rounds leave the tree as frozen; the clock check after each round
       shows the freeze's figures.
     - the clock check after every round
   * - DR-47
     - Reusing release 2.0's verdicts on equal layouts, limits and pending
       rows would miss a change of the make steps or scripts that build what
       sign-off reads.
     - serious
     - ``flow/release_compare.py`` compares ``make -n`` of each earlier
       configuration's sign-off step in clean copies of both commits, the
       digests of every input its sign-off read, the sources its
       configuration names, its pending rows, the lock and the command's
       version; ``make release`` runs it after the rebuild and after its
       self-test, which must fail. A difference sends those configurations
       to a sign-off run of their own.
     - ``make release-compare-self-test``, ``runs/release_2_1.rst``
   * - DR-48
     - The block's round rules would start the derivative's rounds before
       its hold stage, against the block's digest and budget, in the block's
       folder and on the kit's extraction.
     - serious
     - ``eco/seamount2.mk`` gives the derivative's rounds their own folder,
       first start (the routed hold stage, checked against 8168f1d3...),
       union check, budget (2,875), round names and scaled extraction. The
       block's sign-off steps keep their ``make -n`` output.
     - ``runs/seamount2_eco_rounds.rst``, ``make release-compare``
   * - DR-49
     - A flop swapped to SLVT would drop out of timing and of the tree's
       figures in sessions that do not read the SLVT flop library.
     - serious
     - Every session from the derivative's rounds on, the views and their
       read-back included, reads the SLVT flop libraries; the frozen stages
       do not. The clock check fails on any clock-pin count other than the
       freeze's 15,748 (``clk``) and 152 (``host_clk``).
     - the clock check after every round, ``runs/own_checks.rst``
