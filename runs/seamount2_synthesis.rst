Two-lane derivative: trial synthesis
====================================

This run synthesized the block's RTL with ``PRICING_LANES`` = 2 at the slow
corner (``make seamount2-synth``, 8 threads, commit 0441fda), beside the
block's own synthesis of the same RTL text with one lane (``make synth``).
Both use the block's synthesis script, libraries and constraints. The one-lane
netlist came out byte-identical to release 1.2's (sha256 08e271d0...), so the
define that sets the lane count leaves the block unchanged.

Cells by unit
-------------

Registers keep their hierarchical names, and other logic is counted with the
register that it feeds, as the floorplan script sorts it
(``flow/unit_cells.py``). Areas count every flop at the size of its scan flop::

    unit              one lane cells   flops      um2   two lanes cells   flops      um2
    u_lane0                    29856    4462   4558.0             29168    4461   4515.1
    u_lane1                        0       0      0.0             29800    4425   4553.1
    u_quote                     7486    3772   1802.0              6860    3772   1792.4
    u_cfg                       2990     569    447.7              3125     569    468.5
    u_xbar                      1192     236    215.8              2368     472    430.9
    u_fetch                     1991     419    321.3              1912     447    319.1
    (other)                     1979       0    251.0              2004       0    253.7
    u_ladder                     662     529    206.2               630     529    203.0
    u_snapshot                   584     528    197.2               579     528    196.9
    u_def                        877     193    132.4               857     193    131.7
    u_host                       859     149    122.0               857     149    120.0
    u_ingress                    598     189    108.8               600     189    109.2
    u_scheduler                  632     134     90.6               647     134     90.1
    u_book                       100      14     14.7               101      14     14.6
    all                        49816   11200   8470.0             79518   15888  13200.6

With the 12 macros the two-lane netlist has 79,530 cells (sign-off's ceiling
is 166,000), 15,888 flops, 105 clock gates and 12.1% SLVT cells. The second
lane adds 29,800 cells and 4,425 flops, and the crossbar doubles its leg-slot
registers. The plan's estimate of 82,633 cells came from an earlier RTL, before
the divider and the cycle table were re-cut. The quote FIFO (3,772 flops) is the
same in both, since its depth covers one spread every 4 cycles already.

Slack by unit
-------------

Synthesis reports slack with ideal clocks and wires by fan-out, before any
repair, at 1149 ps and at 1111 ps (``build/seamount2/synth/units.txt``). Its own
estimate of the layout (``FLOW-040``) met 1149 ps by 17 ps with two lanes and by
25 ps with one.

.. list-table::
   :header-rows: 1

   * - Unit
     - Two lanes, 1149 ps
     - 1111 ps
     - One lane, 1149 ps
   * - ``u_lane0`` divider
     - -103.4 ps (154 endpoints)
     - -141.4 ps
     - -105.7 ps
   * - ``u_lane1`` level file
     - -92.5 ps (664)
     - -130.5 ps
     - (none)
   * - ``u_lane0`` level file
     - -85.1 ps (656)
     - -123.1 ps
     - -70.6 ps
   * - ``u_lane1`` divider
     - -67.8 ps (147)
     - -105.8 ps
     - (none)
   * - rounders
     - -51.9 ps
     - -89.9 ps
     - -40.4 ps
   * - allocators
     - -43.5 ps
     - -81.5 ps
     - -102.0 ps
   * - ``u_fetch``
     - -30.8 ps (44)
     - -68.8 ps
     - +70.1 ps
   * - ``u_scheduler``
     - -28.8 ps (47)
     - -66.8 ps
     - +51.5 ps
   * - definition table address
     - +9.0 ps
     - -29.0 ps
     - +93.9 ps

The lanes' paths are the ones that placement and repair close on the block.
New with two lanes are misses in the fetch unit (``u_fetch.busy`` to
``u_fetch.held_address[6]``) and the scheduler (``u_ingress.trigger_valid`` to
``u_scheduler.pending[7]``), and less room on the definition table's address.
Placement decides whether any of them needs the RTL
(``runs/seamount2_placement.rst``).
