First whole sign-off run
========================

This run rebuilt the one-lane layout with a buffer at every data port (the
first routed run had left 18 host ports driving or driven by flops directly,
which sign-off's port buffer check failed), took it to GDS with the flow's
default settings on 8 threads (4 minutes 21 seconds from the synthesized
netlist of commit d25ff02 to the merged GDS), and ran
``signoff run signoff/seamount.toml`` on it in full, with the flow folder
``build/lead2/flow``.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Instances, fill and decap left out
     - 65,781 (61,521 standard cells, 4,248 taps, 12 macros)
   * - SLVT share (``make cells-check``)
     - 7.0% of standard cells
   * - Utilization, cells, taps and macros over the core
     - 56.8%
   * - Port buffers added
     - 112 inputs, 271 outputs
   * - Hold buffers
     - 6,033 after the tree, more after global routing, most on scan inputs
   * - Global routing
     - 21% of resources used, 38 edges over the adjusted capacity by one track
   * - Detailed routing
     - 0 violations
   * - Setup at 1149 ps, SS, extracted by the flow
     - +34.5 ps
   * - Setup at 1111 ps
     - -3.5 ps (TNS -6 ps), for the 900 MHz ECO
   * - Hold at FF
     - +7.1 ps
   * - Static IR drop, sign-off
     - 0.62% on VDD, 0.63% on VSS (4.3 and 4.4 mV)

The clock check on the extracted wires (``route_clock_check.txt``)::

    clock     corner                   pins srams  mean ps   min ps   max ps  skew ps
    clk       slow/extracted          11060    12    261.6    249.0    277.9     28.9
    clk       fast/extracted          11060    12    151.7    143.8    165.8     22.0
    host_clk  slow/extracted            152     0     72.3     70.6     73.2      2.7
    PASS insertion at most 350 ps and skew at most 80 ps

The scan shift check passed on all eight chains (1,578 or 1,579 flops on
``clk``, 152 on ``host_clk``), and the four-state reset check passed.

Sign-off
--------

Every check that ran found no fault of the design except two
(``structure`` and ``crossings``), and most reported FAIL only because the
pending list still had rows for checks that then passed. Lines from the
report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 59 s
    OPEN  structure    5 of 6 items passed, 81 s
            fail unread_input: 36 unread inputs not listed under [[allow]] what = "unread_input": upd_data[64], ...
    PASS  design       14 of 14 items passed, 98 s
    OPEN  crossings    8 of 9 items passed, 341 s
            fail other/rst_n: rst_n, host_rst_n: matches no crossing that an earlier entry has not taken
    FAIL  lvs          7 of 8 items passed, 461 s
            fail pending/*: nothing fails under the pending row seamount:lvs: remove the row
    FAIL  slack        36 of 37 items passed, 1859 s
            fail pending/*: nothing fails under the pending row seamount:slack: remove the row
    PASS  bench        16 of 16 items passed, 2087 s
    FAIL  ir           2 of 3 items passed, 3036 s
            fail pending/*: nothing fails under the pending row seamount:ir: remove the row
    FAIL  gatesim      24 of 25 items passed, 3234 s
            fail pending/*: nothing fails under the pending row seamount:gatesim: remove the row

    FAIL  drc          3 of 4 items passed, 3926 s
            fail pending/*: nothing fails under the pending row seamount:drc: remove the row
            note: 38583 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4038 s
    PASS  goals        2 of 2 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL seamount (not signed off): 6 passed; failed: coverage, gatesim, equiv, rtl, ...

The same "nothing fails under the pending row" line stood for antenna,
placement, grid, equiv, electrical, parasitics, corners, power, coverage,
macros, routing, rtl, exceptions, constrained, clocks and sdc. Those rows, and
the drc row, were removed. Sign-off's own figures: setup slack +42.5 ps and
hold slack +3.7 ps over both modes and all corners, power 61.3 mW, 464,620 um
of signal wire, 47,404 timed endpoints. The DRC deck ran on 72 of the die's
360 windows of 10 um, as sign-off does for a die of this size. The whole run
took 67 minutes with four jobs.

The two real misses were in the configuration, not the layout:

- ``structure``: bits 99 to 64 of ``upd_data`` carry no field of any beat
  type, so nothing reads them. They are now listed under ``[[allow]]`` with
  that reason.
- ``crossings``: an entry for the resets in shift mode matched nothing,
  because sign-off does not search the shift mode. It was removed.

A rerun of those two checks on the same layout
(``signoff run ... --only structure,crossings``) then passed both::

    FAIL  structure    7 of 8 items passed, 79 s
            fail pending/*: nothing fails under the pending row seamount:structure: remove the row
            note: unread inputs that are listed: 36
    FAIL  crossings    8 of 9 items passed, 178 s
            fail pending/*: nothing fails under the pending row seamount:crossings: remove the row

Their rows were removed. The row for ``record`` stays: ``runs/signoff.csv``
is written by a whole run with ``--record``, which this one was not. The next
whole run, with the pending list as it now stands, is expected to leave only
that row open; it has not been run.

Notes that sign-off printed and that bound these results: paths through the
SRAMs are estimates, because their timing views are typical only; one set of
RC rules serves the slow and fast corners; the IR drop is static, fed over the
22 M7 pin shapes of each rail; the activity for power comes from a run without
cell delays; the equivalence and RTL checks compare with ``scan_en`` at 0 and
1,582 of 34,952 RTL compare points rest on 20,000 random cycles.
