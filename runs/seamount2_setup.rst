Two-lane derivative: lane count, configuration and the block's digests
======================================================================

The derivative ``seamount2`` is the block's RTL with ``PRICING_LANES`` = 2.
Before anything was built for it, the lane count had to reach every tool of
its build without moving the block.

Lane count
----------

``PRICING_LANES`` in ``seamount_pkg`` now takes the define
``SEAMOUNT_PRICING_LANES``, which the package sets to 1 when no build gives
it. The make variable ``PRICING_LANES`` (default 1) passes it to synthesis,
the equivalence reference and the four-state reset simulation (``tools/``),
and is part of the synthesis stamp. ``designs/seamount2.json`` sets the
define for the design and for the bench, so sign-off's bench, coverage,
mutants and gate-level runs of ``seamount2`` have two lanes while the locked
bench and its data stay as they are.

``flow/seamount2.mk`` holds the derivative's own settings: the lane count, its
build folder ``build/seamount2``, 8 threads in every stage, an outline from its
own netlist until its RTL freeze and fixed since, the SRAM model in its layout
constraints, the lane fences of global placement, a hold repair margin of
14 ps and the capacitance scale of its routed extraction
(``runs/rc_compare.rst``). ``make DESIGN=seamount2 TARGET`` or
``make seamount2-TARGET`` runs a target of the Makefile there, and ``make
signoff-seamount2`` its whole sign-off and then its own checks.

Configuration
-------------

Sign-off refuses a second value for ``design``, so the shared table
``signoff/seamount_design.toml`` no longer sets it, and each of the four
configurations names its own description: ``design.json`` for the block's
three, ``designs/seamount2.json`` for ``signoff/seamount2.toml``, which
includes the locked ``signoff/seamount2.limits.toml`` and the shared table.
Its layout variables default to ``build/seamount2``. The speed grade's now
default to its last round, ``speed5`` (finding R-12), and the base's to
``shared1`` and the 900 MHz revision's to ``round1``, as before.

::

    $ for c in seamount seamount_eco seamount_950 seamount2; do signoff validate signoff/$c.toml; done
    The keys, types and limits are valid. No check was run.     (four times)
    $ signoff lock
    pass files: 0 of 19 locked files are missing or changed
    LOCK PASS

The locked bench, run by sign-off with two lanes on the RTL of commit 0441fda::

    PASS  bench        16 of 16 items passed, 51 s
    figures: bench_spread_cycles=4 bench_pricing_lanes=2 bench_quote_latency_cycles=20
             bench_spread_cycles_updates=14.275 bench_spread_cycles_snapshots=4.444

The block's netlist and layouts
-------------------------------

The package's text changed, so the block's synthesis ran again. Its netlist
came out byte-identical to release 1.2's, first in the working build and then
in a fresh clone of commit 0441fda with an empty build folder
(``make eco-base eco eco-950 THREADS=4``), where every layout was rebuilt to
its release 1.2 digest:

.. list-table::
   :header-rows: 1

   * - Build
     - Release 1.2
     - Commit 0441fda, empty build
   * - Synthesized netlist
     - 08e271d0...
     - 08e271d0...
   * - Frozen base (``7_route.def``)
     - f205536a...
     - f205536a...
   * - ``shared1``
     - 5c5c32d3...
     - 5c5c32d3...
   * - ``round1``
     - 648a02f9...
     - 648a02f9...
   * - ``speed5``
     - 4df0a275...
     - 4df0a275...

The rounds between them (``speed1`` to ``speed4``) also gave their release
1.2 digests (e0cebde1, 844bc0e2, 0ddb2f7b and c9c5e5c5). The three released
configurations were then signed off again in full from a fresh clone of
commit a8b2f1a (``runs/seamount2_first_pass.rst``, section The block's
revisions).

CI
--

``make ci`` gained five steps for the derivative: sign-off's lock, design,
bench, mutants and coverage checks of ``signoff/seamount2.toml`` (two lanes),
its flow through global placement and scan stitching with the checks of both
modes, the equivalence of that stitched netlist with the two-lane RTL, the
early sign-off on its placed DEF and the floorplan and scan check. On a fresh
clone of commit 5695c15 with an empty HOME, ``.ci/run`` passed all 13 steps in
21 minutes, beside a whole sign-off of the block::

    ci-signoff               PASS   288 s
    ci-early                 PASS   246 s
    ci-seamount2-signoff     PASS   293 s
    ci-seamount2-flow        PASS    60 s
    ci-seamount2-equivalence PASS    32 s
    ci-seamount2-early       PASS   272 s
    ci-seamount2-floorplan   PASS    16 s
    13 passed, 0 failed

The derivative's mutant run keeps one survivor in control logic
(``rtl/leg_fetch.sv:344``, ``stage_first[0]`` stuck at 1 in the reciprocal's
load), within the bars. The locked bench cannot be given a better test, so it
is listed as a weakness.

