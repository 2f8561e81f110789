Two-lane derivative: floorplan, first placement and placed timing
=================================================================

These runs took the derivative's netlist (79,530 cells, ``runs/seamount2_synthesis.rst``)
through the floorplan, global placement, scan stitching, repair and detailed
placement with 8 threads and seed 1, at the slow corner with placement
estimates, scan flops, clock gates, OCV, the 34.5 ps uncertainty and the SRAM
corner model (``constraints/seamount2_flow.sdc``).

Floorplan
---------

The block's floorplan script sized the outline from this netlist::

    cells   13200.6 um2 with scan flops, macros    8939.7 um2
    core  257.904 x 162.000 um = 41780.4 um2, aspect 1.59, utilization 53.0%, outline from this netlist
    die   262.224 x 166.320 um = 43613.1 um2
    west band 49.46 um, bank rows 101.50 um, east region 106.94 um, middle band 78.00 um

The macros keep the block's arrangement and halos, the bank channels stay
15.12 um wide (room for the hold cells on the SRAM inputs, as in the block),
and the pins are on the block's edges in its order. The floorplan and scan
check passed: 12 macros in R0 and MY on grid, 422 pins on their edges, 8
chains (7 of 2,248 ``clk`` flops and 1 of 152 ``host_clk`` flops), routing on
M2 to M7 in the flow.

First placement
---------------

Global placement without any guide, at the block's target density of 0.70,
put each lane's cells where this table shows (um2; logic counted with the
register it feeds, ``make seamount2-flow-lanes``, build
``build/seamount2_nofence``)::

    region              lane0    lane1    fetch    banks   output    input    other
    west                 1290       70       36        0        0      377       38
    middle_north          945      695      286      102       28      264       15
    middle_south          283     1688      357       65        0       34        5
    east_north            601      406       13        0     2099        2      223
    east_south           1572     1305       86        0       51       21        2
    (rows and channels)     2      1030      48       76        1      273       11

The ask lane (``lane1``) took the south half of the middle band as the plan
intends, and spilled 1,030 um2 into the south bank row and its channels. The
bid lane (``lane0``) did not get the north half: the quote FIFO
and book logic (``output``, 2,178 um2) filled the north-east, and the bid lane
was wrapped around the ask lane, with 1,290 um2 in the west band and 1,572 um2
in the south-east. The middle band ran at 62 to 64% and the west band at 33%.
The bid lane's level file spread over 188 um (10th to 90th percentile of x),
and the worst paths are the allocator's, whose cells span up to 181 um::

       slack  cells span_x span_y length  startpoint -> endpoint
         4.3     31     84     53    172  g_lane1.u_lane1.u_allocator.taken_q[1] -> g_lane1.u_lane1.u_allocator.step_sum[33]
         9.0     45    160     35    264  u_lane0.read_bank_q -> u_lane0.u_allocator.step_sum[47]
        11.3     37    181     26    274  u_lane0.read_bank_q -> u_lane0.u_allocator.step_sum[49]

The placement picture showed the same thing: one block of cells around the
middle band and the east region's middle, with the west band's corners, the
north-east beside the book bank and the south-east empty. The block's first
two-lane placement (``runs/placement_first.rst``) showed the same split. The cause is the target density: at 0.70 the placer packs the
logic into one block around the middle band, and the two lanes, about
4,600 um2 each, compete for it. Whichever lane loses is spread around the
other, and its one-cycle allocator step then crosses the die.

Lane fences
-----------

Each lane is fenced to its half in global placement alone
(``flow/lane_fences.py``, ``FLOW_LANE_FENCES`` in ``flow/seamount2.mk``): the
bid lane to the north half of the middle band and a strip of the east region
beside it, the ask lane to the south halves, with a 12 um strip along the
middle of the band left open for the fetch unit and the crossbar. The lanes'
29,168 and 29,800 cells fill their fences to 62% (strips of 55.4 and 56.3 um).
The fences are removed right after global placement. Earlier fences of the
block pushed other logic into the channels; these leave the west band, the
east edge and the middle strip open, and the channels held 100 to 165 um2 each
afterwards (22 to 36%)::

    region              lane0    lane1    fetch    banks   output    input    other
    west                    1        3      109        2      294      547       74
    middle_north         2025        1      244       19        9       99        7
    middle_south            3     2052      291       46       35        7       19
    east_north           2621        0       13        0     1373        4      130
    east_south              1     2617      102        0      321       19       45
    (rows and channels)     2         2     141      282      325      317       61

The quote FIFO now spreads over the north-east, the middle strip and the
west band. The placer's density overflow ended at 0.097 with fences and 0.099
without. Global routing after the clock tree and repair began with 19,720
tracks of overflow and ended with 40 on 39 gcell edges, the block's order
(25 on 25), and detailed routing then left no violation. The routing-demand
map after global routing (``groute_congestion.png`` of the build) shows no
hot band across the middle strip where the crossbar's buses run; its warmest
spots are the strip's west end, beside the fetch unit, and the mouth of the
south-west bank channel, none over capacity after repair. Nothing was changed
in the crossbar.

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS at 1149 ps
     - WNS at 1111 ps
     - Worst path at 1149 ps
   * - No fences
     - +4.3 ps
     - -33.7 ps (TNS -355 ps)
     - ask lane allocator, 172 um of wire
   * - Lane fences (first full pass)
     - +36.2 ps
     - -1.8 ps
     - bid lane divider stage 3, 44 um
   * - Lane fences, chains ending off synchronizers (second pass)
     - +35.4 ps
     - -2.6 ps (TNS -5 ps)
     - ``u_quote.book_ptr[4]`` to the ask book bank's write data, 548 um

With fences, the bid lane's allocator paths fell from 264 to 110 um and gained
30 ps, and the worst paths are the dividers' (40 to 60 um, 33 to 37 cells
deep) and the rounders'. The one long path left runs from the quote FIFO's
book pointer to the ask book bank (+35.4 ps at 1149 ps). The placed slack is
above the +12 ps that the plan asks before the clock tree, so no register stage
was spent at placement. The crossbar's own registers are far from binding; the
paths that its level registers launch into the lanes' first divider stage are
among the worst after routing (+29.3 ps in the first pass's sign-off).

Before the fences the SRAM model was added to the derivative's layout
constraints; it moved the placed slack by under 2 ps (+2.9 ps without it,
+2.7 ps with it, in an unfenced run before the chain fix), because no SRAM path
is near the worst.
