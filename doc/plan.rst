Seamount-IPE design plan
========================

Seamount-IPE is the crack and inter-commodity spread implied pricer of an
energy-futures trading ASIC, one of four on the chip. It keeps a 16-level
ladder for each side of 64 outright instruments, works out which of 64
spreads a book update touches, and prices each touched spread on both sides
to four levels. The implied book leaves as a four-beat quote packet on the
output stream and is kept in two book banks that a host in its own clock
domain can snapshot. Configuration arrives in-band on the update stream. The
block is a flat ASAP7 layout of about 52,000 instances and 12 SRAM macros,
closed at 870 MHz (1149 ps) and raised to 900 MHz (1111 ps) by a timing ECO,
so the RTL is pipelined for 1111 ps from the start.

What is seen at the ports and registers, including the exact pricing rules,
is given in *Seamount-IPE interface*. This document covers how the block is
built, timed and laid out.

Block structure
---------------

Beats enter at the west edge into the ingress, which writes book updates into
the ladder banks and reads the trigger table to mark spreads pending. The
scheduler picks a pending spread, its definition is read from the definition
table, and the leg fetch reads four levels of each leg from the ladder banks.
The crossbar hands each level to its leg slot in one of two pricing lanes,
one for the bid and one for the ask. The lanes' results go to the book writer,
which keeps them in the two book banks, and to the quote output, which sends
them from the east edge. The host port at the north edge reads a snapshot of
one spread's book across the clock boundary. The configuration engine sits
beside the ingress and reaches every table, and it clears all twelve SRAMs
after a core reset.

Each unit is one module in one file. SRAMs, clock gates and synchronizers sit
behind wrappers (``sram_256x64``, ``sram_128x64``, ``sram_64x256``,
``clock_gate``, ``bit_sync``, ``reset_sync``).

.. list-table::
   :header-rows: 1
   :widths: 16 12 52 20

   * - Unit
     - Instance
     - Job
     - Storage
   * - ``upd_ingress``
     - ``u_ingress``
     - Registers and decodes each beat, writes book updates into the
       ladder, reads the trigger entry for updates to levels 0 to 3, passes
       configuration beats on in stream order, drives ``upd_ready``
     - trigger table, one ``fakeram7_128x64``
   * - ``ladder_banks``
     - ``u_ladder``
     - Eight banks, bank {instrument[5:4], side}, address
       {instrument[3:0], level}. Each bank arbitrates clear, configuration,
       ingress write and fetch read in that order, with the fetch's
       starvation rule
     - eight ``fakeram_256x64``
   * - ``spread_scheduler``
     - ``u_scheduler``
     - 64-bit pending vector, round-robin pick, dispatch when the lanes and
       the output credit allow
     - flops
   * - ``def_table``
     - ``u_def``
     - Definition table, read once at dispatch into a 256-bit register and
       written by commits
     - one ``fakeram7_64x256``
   * - ``leg_fetch``
     - ``u_fetch``
     - Bank and address of each leg for each lane, four levels per leg,
       extra rounds when legs share a group, waits on bank conflicts
     - flops
   * - ``leg_crossbar``
     - ``u_xbar``
     - Eight registered bank outputs to the four leg slots of each lane
     - flops and muxes
   * - ``pricing_lane``
     - ``u_lane0``, ``u_lane1``
     - Level file, weighted prices, lot counts, fold, allocator, sum and
       exact rounding
     - flops
   * - ``book_writer``
     - ``u_book``
     - Writes four levels per side, serves snapshots and book read-backs
     - two ``fakeram_256x64`` (bid, ask)
   * - ``quote_out``
     - ``u_quote``
     - Pairs bid and ask levels into quote beats, output FIFO and its
       credit, read-back responses
     - flops
   * - ``host_port``
     - ``u_host``
     - Host side of the snapshot handshake and the response beats
     - flops
   * - ``cfg_engine``
     - ``u_cfg``
     - Configuration reads and writes, definition staging and commit,
       table clear after reset, status counters
     - flops

The number of lanes is ``PRICING_LANES`` in ``seamount_pkg`` (1 or 2,
default 2). With one lane, ``u_lane0`` prices the bid and then the ask of
each spread.

Data flow
---------

Take a 3:2:1 crack, spread 5, that sells crude (instrument 2) and buys RBOB
(instrument 17) and heating oil (instrument 33). The three legs lie in groups
0, 1 and 2. An RBOB bid update at level 0 is accepted in cycle 0. The ingress
registers it in cycle 1, writes the price and quantity into the group 1 bid
bank at address {1, 0} and reads trigger entry {17, bid}, whose bit 5 is set.
In cycle 2 that entry is ORed into the pending vector and the scheduler
picks spread 5, and the definition table read is issued in the same cycle.

With the definition in hand, the fetch addresses level 0 of every leg. The
bid lane reads RBOB and heating oil from the group 1 and group 2 bid banks
and crude from the group 0 ask bank, because a sell leg contributes its ask
side to the implied bid. The ask lane reads the three other banks. The bank
outputs are registered in the channel beside each bank pair and again in the
crossbar, and the lanes receive level 0 three cycles after the read is
issued. Levels 1 to 3 follow one per cycle.

Each lane forms the weighted price and the lot count of every level as it
arrives, folds the leftover contracts of each level into the next, and walks
the four implied levels once the last level is folded. Level k of both sides
goes to the book banks at address {5, k} and into the output FIFO, and
``quote_out`` presents beat k as soon as level k exists on both sides. The
whole path is 24 cycles (`Cycle plan`_).

Configuration beats follow the same ingress in stream order. Writes reach
their table through ``cfg_engine``, and read-back responses go out on the
quote stream between packets. A host snapshot is loaded from the book banks
between spreads into a 512-bit register that the host side then sends as four
beats.

Pricing lane
------------

The lane computes exactly what *Seamount-IPE interface*, section Pricing,
states. Its hardware is as follows.

Each of the four leg slots has a multiplier for the weighted price (signed
32-bit price times unsigned 16-bit weight, two stages) and a divider for the
lot count (cumulative quantity over contracts per spread lot, five stages).
The contracts per lot are the leg's ratio times the lot multiple, formed at
dispatch. The fold takes the difference of successive lot counts, marks a
non-empty level with a folded count of zero as skipped and ends the leg at
its first empty level. The allocator step takes the smallest remaining count
of the valid legs, subtracts it from each and moves every leg that reaches
zero to its next level that is not skipped. That step is one cycle because
each step's counts feed the next.

The sum of the four terms is divided by the tick divisor D without a divider.
``cfg_engine`` forms the reciprocal floor(2^50 / D) at commit and stores it
in definition word 3, and the lane multiplies the magnitude of the sum by it
and makes one remainder correction. The magnitude of the sum is below 2^49,
so the estimate is at most one low and a single correction is exact. The
floor for the bid and the ceiling for the ask then follow from the sign and
the remainder, and the result is saturated to 32 bits.

A job that is not priceable gets no levels and gives four empty results.
A level file holds the levels of two jobs, so a new job can arrive every 4
cycles while the previous one is still being walked. Its registers sit
behind clock gates.

Field widths
------------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Field
     - Bits
     - Derivation
   * - Leg price P
     - 32, signed
     - The feed's price field. Energy outrights and spreads can trade below
       zero.
   * - Leg quantity Q
     - 24
     - The feed's quantity field. Price and quantity fill one 64-bit ladder
       word with 8 bits to spare.
   * - Ratio r, lot multiple M
     - 8 each
     - Up to 255, far beyond 3:2:1 or 5:3:2 cracks.
   * - Contracts per lot c = r x M
     - 16
     - 255 x 255 = 65,025 < 2^16.
   * - Weight w, tick divisor D
     - 16 each
     - The 3:2:1 crack needs weights 300, 84, 42 and D = 300, which leaves
       a factor of more than 200 of headroom. Valid bit, instrument,
       direction, ratio and weight pack into 32 bits, so four legs fill two
       definition words.
   * - Weighted term w x P
     - 48, signed
     - abs(w x P) < 2^16 x 2^31 = 2^47.
   * - Sum S
     - 50, signed
     - Four terms, abs(S) < 2^49.
   * - Reciprocal
     - 51
     - floor(2^50 / D) is 2^50 at D = 1. The scale 2^50 is more than twice
       abs(S), which keeps the quotient estimate at most one low.
   * - Cumulative quantity C
     - 26
     - Four levels of at most 2^24 - 1 contracts.
   * - Lot count A
     - 26
     - A equals C when c = 1.
   * - Folded count F, implied quantity
     - 24
     - F_l = floor((C_(l-1) + Q_l) / c) - floor(C_(l-1) / c) is at most
       Q_l for any c of at least 1, and the walk never emits more than one
       level's F.
   * - Implied price
     - 32, signed
     - Book and quote field. S / D can reach 2^49, so the result is
       saturated and flagged.

The rounding multiply is the largest single block in a lane (49 by 51 bits,
of which only the bits above 2^50 are kept), which is why rounding takes two
stages.

Cycle plan
----------

Latency counts from the cycle in which ``upd_valid`` and ``upd_ready`` are
both high (cycle 0) to the cycle in which the last beat of the resulting quote
packet is presented with ``quote_ready`` high. The specification's limit is
24 cycles with an idle engine, two lanes and no shared group.

The figures below are the plan's. They stand until the cycle table measured
on the RTL is entered here, and the workload run's
``FIGURE quote_latency_cycles`` checks the total.

.. list-table:: Cycle plan, two lanes, idle engine, no shared group (plan figures)
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Step
   * - 0
     - Update accepted on the port
   * - 1
     - Ingress register, ladder write and trigger read issued
   * - 2
     - Trigger entry ORed into pending and picked, definition read issued
   * - 3
     - Definition data, leg addresses, bank reads of level 0 issued
   * - 4
     - Bank output register in the channel
   * - 5
     - Crossbar register
   * - 6 to 9
     - Levels 0 to 3 enter the lanes, one per cycle
   * - 7 to 14
     - Weighted prices (2 stages) and lot counts (5 stages), level 3's lot
       count done in cycle 14
   * - 15
     - Fold of level 3
   * - 16 to 19
     - Allocator steps 0 to 3
   * - 17 to 22
     - Sum (1 stage) and exact rounding (2 stages) of each step, level k
       leaves the lane in cycle 20 + k
   * - 21 to 24
     - Book write of level k and quote beat k presented in cycle 21 + k

The lane's latency from its last level to its level-0 result is 11 cycles in
this plan. The allocator starts only once the job's last level is folded, so
the latency is the same for every job. A leg whose levels 0 to 2 are all
skipped therefore costs nothing extra. That late-start case is the reason the
walk waits for the last level rather than starting on the first.

There is no spare cycle. A third rounding stage, or a sixth divider stage,
must be paid for elsewhere in the table. With ``PRICING_LANES`` = 1 the ask
job's levels enter the lane in cycles 10 to 13 and the last beat would come
in cycle 28, so one lane can be chosen only with a table 4 cycles shorter
(for example the trigger entry feeding the pick directly and the leg
addresses taken from the definition table's output).

Throughput and contention
-------------------------

Each lane reads one level of each of its legs per cycle. With the legs in
four different groups the bid lane and the ask lane read eight different
banks, so both sides of a spread are fetched in 4 cycles and the engine
prices one spread every 4 cycles while it has work. With one lane the two
sides take turns and the rate is one spread every 8 cycles. The
specification's goal is the product of the two, at most 8 lane cycles per
spread.

At that rate every ladder bank, both book banks and the quote stream are busy
in every cycle, so any other user of them costs the engine time:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Contention
     - Cost
   * - Legs sharing a group
     - One extra fetch round of 4 cycles for each further leg in the most
       crowded group. With all four legs in one group a spread takes 16
       cycles and its latency becomes 36 cycles (24 plus three rounds).
   * - Ladder write on a bank being fetched
     - One cycle. A fetch that has waited four cycles in a row takes the
       next cycle, and the ingress lowers ``upd_ready`` early enough to hold
       the conflicting write back.
   * - Configuration access to a table
     - The access takes the port and pricing waits for it.
   * - Host snapshot
     - Four cycles of book reads between spreads, taken from dispatch. Book
       writes pass through a small buffer, so the lanes themselves never
       wait.
   * - Read-back response
     - One beat on the quote stream, sent after at most one further quote
       packet.
   * - ``quote_ready`` low
     - The output FIFO fills and the credit check stops dispatch.

The lanes never stall. The scheduler dispatches a spread only when the output
FIFO has room for its four beats on top of every beat already in flight,
using a registered copy of the FIFO level. A spread's credit is taken at
dispatch in cycle 2 and returned as its beats leave in cycles 21 to 24, so at
full rate five spreads are in flight when the sixth is dispatched. The FIFO
must therefore hold at least 24 beats to sustain one spread every 4 cycles
with ``quote_ready`` high. A smaller FIFO lowers the rate but stays correct.
The output FIFO pops on the port handshake itself, not on the registered
``quote_ready``.

The workload run reports the rate in a backlogged phase without ladder writes
(``FIGURE spread_cycles``), and beside it the rate under sustained updates and
with snapshots running.

Resets
------

Both resets are active low, asynchronous at the pin, and pass a three-flop
``reset_sync`` in their own domain. Every control flop has a synchronous
reset, because the ASAP7 scan flops have none. Datapath registers that are
qualified by a valid bit are not reset, and neither are the crossing data
registers (the 512-bit snapshot register and the held spread number), which
change only between transfers. The synchronized reset is ORed into every
clock-gate enable, so the flops behind a gate see the reset. No port accepts
a transfer while the logic behind it is in reset. ``upd_ready`` and
``host_req_ready`` are low, and neither output stream presents a beat.

A core reset alone clears the pending vector, counters, pipelines and output
FIFO. When it ends, ``cfg_engine`` writes zero to every address of all twelve
SRAMs over 256 cycles (the depth of the largest) and owns their ports until
the last address, and ``upd_ready`` stays low until then. The host side sees
the core as busy through a synchronizer for the whole reset and clear. It
keeps ``host_req_ready`` low, answers an outstanding request that has no
snapshot yet with one aborted beat, and finishes a response whose snapshot was
already taken, because the snapshot register is never reset.

A host reset alone drops the host side's request and any response in
progress. The core keeps its tables and books and goes on pricing. It cancels
a snapshot request that it has not yet acknowledged as soon as it sees the
request low or the host in reset, and it samples both every cycle even while
dispatch is held up, for instance behind ``quote_ready`` low. A later request
is then always answered with its own spread.

With both resets, in any order and overlap, each side clears its own state,
and on leaving reset each waits until it sees the other's request or
acknowledge low before it starts a transfer. Both clocks must run while either
reset is asserted.

The minimum lengths are 8 cycles of each reset's own clock. They suffice
because every control flop clears on a single edge with its synchronized
reset asserted:

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum
     - Why it is long enough
   * - ``rst_n``
     - 8 ``clk`` cycles (9.2 ns at 1149 ps, 8.9 ns at 1111 ps)
     - Three cycles to pass the synchronizer, one cycle for the pin's phase
       and one edge with the reset asserted need 5, which leaves 3 cycles of
       margin. The host must see the core busy, and the core holds that state
       for at least the 256 clear cycles (294 ns, about 117 ``host_clk``
       cycles), far more than the three cycles of the host's synchronizer.
   * - ``host_rst_n``
     - 8 ``host_clk`` cycles (20 ns)
     - The host side needs 5 cycles as above. The core must see the host in
       reset or its request low, and both last at least 5 ``host_clk``
       cycles (12.5 ns, more than 10 ``clk`` cycles). The core's
       synchronizer needs the level held for about two ``clk`` cycles.

The four-state reset simulation checks that no control output is unknown
after reset, and the testbench's reset runs use these minimum lengths, alone
and together.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 18 16 16

   * - Clock
     - Function period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``clk``
     - 1149 ps, 1111 ps after the ECO
     - 10000 ps
     - 34.5 ps
     - 8 ps
     - core
   * - ``host_clk``
     - 2500 ps
     - 10000 ps
     - 75 ps
     - 8 ps
     - host port

The two clocks are asynchronous. There are two modes, ``func`` and
``shift``, and the SDC clock names equal the port names in both. In ``func``
``scan_en`` is held at 0 by case analysis and in ``shift`` at 1, with both
clocks at 100 MHz from their ports. The setup uncertainty is 3% of the
period, which is 34.5 ps at 1149 ps. We keep 34.5 ps at 1111 ps (3.1%) so
that the ECO revision reads the same constraints with only the period changed.
Timing uses 5% OCV derates early and late on cells and nets and 10% on the
SRAM instances, whose views are typical only. Setup is checked at SS (0.63 V,
100 C) and hold at SS and FF. Every SDC is in ps and fF, and every tool reads
a standard-cell library before the SRAM views (which are in ns and pF) so that
the units hold.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival, so the tree's insertion does
not come out of them, and the port registers sit close to their pins. The
input and output delays take the outside share of the period, and the rest,
less the setup uncertainty, is left inside for wire, the port register and
its setup or clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 16 15 15

   * - Ports
     - Outside share
     - At 1149 ps
     - At 1111 ps
     - Inside at 1149 ps
     - Inside at 1111 ps
   * - ``upd_*``
     - 45% in and out
     - 517.1 ps
     - 500.0 ps
     - 597.5 ps
     - 576.6 ps
   * - ``quote_*``
     - 40% in and out
     - 459.6 ps
     - 444.4 ps
     - 654.9 ps
     - 632.1 ps
   * - ``host_*``
     - 1000 ps in and out of 2500 ps
     - 1000 ps
     - 1000 ps
     - 1425 ps
     - 1425 ps
   * - other ports
     - 40% in and out
     - 459.6 ps
     - 444.4 ps
     - 654.9 ps
     - 632.1 ps

Every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF. In
``shift`` the scan ports have 40% of 10000 ps (4000 ps) outside.

Clock tree
~~~~~~~~~~

Insertion is at most 350 ps and skew at most 80 ps for both clocks at every
corner, with no useful skew. The neighbouring decoder and strategy blocks
share flop-to-flop paths with this block and are balanced to that insertion,
so the cap is not ours to trade. The ``clk`` root sits at the core centre, fed
from the pin at the middle of the south edge (about 70 um away), and the tree
is routed on M5 and above with a non-default rule. The SRAM clock pins are
balanced with the flops. The tree uses LVT buffers, which are unrestricted,
to stay inside 350 ps. The ``host_clk`` tree is small and local to the host
port at the north-east corner.

At 1111 ps the worst pair of flops loses 34.5 ps to uncertainty, up to 80 ps
to skew and up to 35 ps to the 5% derate on a 350 ps insertion (less the
common path), which leaves about 960 ps for clock-to-output, logic and setup.
A path that starts at an SRAM has about 240 ps of clock-to-output (218 ps
plus the 10% derate, an estimate from typical-only views) and about 50 ps of
SRAM setup at its end, which is why every bank output is registered in its
channel before it crosses to the lanes.

Crossings
~~~~~~~~~

The snapshot handshake is a four-phase level handshake. The host raises its
request only while it sees the acknowledge low, and the core raises the
acknowledge only after it has loaded the snapshot register, outside reset and
clear. Each side also passes its "in reset or clearing" state to the other.

.. list-table::
   :header-rows: 1
   :widths: 30 16 10 44

   * - Signal
     - Direction
     - Bits
     - Treatment
   * - Request level
     - host to core
     - 1
     - ``bit_sync`` in ``clk``
   * - Host in reset
     - host to core
     - 1
     - ``bit_sync`` in ``clk``
   * - Requested spread
     - host to core
     - 6
     - Data, held from before the request rises until the transfer ends
   * - Acknowledge level
     - core to host
     - 1
     - ``bit_sync`` in ``host_clk``
   * - Core in reset or clearing
     - core to host
     - 1
     - ``bit_sync`` in ``host_clk``
   * - Snapshot register
     - core to host
     - 512
     - Data, loaded before the acknowledge rises, never reset
   * - ``rst_n``, ``host_rst_n``
     - pin to own domain
     - 1 each
     - ``reset_sync``, three flops

Every path between the two clocks and from the reset pins has a
``set_max_delay -ignore_clock_latency`` of 1000 ps with the hold check cut.
There is no clock group and no blanket false path. The data registers must be
loaded at least one source cycle before the level that qualifies them rises,
and the receiving side reads them no earlier than one of its own periods after
the level arrives. A data path of at most 1000 ps therefore settles with at
least 2.6 ns to spare (1111 ps plus 2500 ps, less 1000 ps) in either
direction.

ECO revision
~~~~~~~~~~~~

The 900 MHz revision is a scripted ECO on the routed 870 MHz database. The
RTL, logic, floorplan, pins and clock tree stay frozen. Rounds may resize
cells, swap Vt within the SLVT cap of 32% of cells, add or remove buffers and
move cells, and together they may touch at most 3% of the instances (about
1,560 at 52,000). No flops are added, and insertion and skew still hold.

Floorplan
---------

The outline is a rectangle of about 1.6:1 in which the standard cells, with
scan flops, and the macros fill 53% of the core. It is recomputed from the
first synthesis of the real RTL and frozen with it. The estimate below counts
52,000 instances at about 0.15 um2 each, with every flop at the size of an
``SDFHx1`` (1.350 um wide against 1.080 um for ``DFFHQNx1``).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Ten ``fakeram_256x64``, 16.72 x 42 um
     - 7,022.4 um2
   * - One ``fakeram7_128x64``, 16.72 x 21.6 um
     - 361.2 um2
   * - One ``fakeram7_64x256``, 33.25 x 46.8 um
     - 1,556.1 um2
   * - Macros
     - 8,939.7 um2
   * - Standard cells with scan flops (estimate)
     - 7,800 um2
   * - Core at 53%
     - 31,584 um2, 224.8 x 140.5 um at 1.6:1
   * - Chosen core
     - 225 x 140 um, 31,500 um2, 53.1%

The core is snapped to the 0.27 um rows and 0.054 um sites. The macros take
28% of it. Outside them the cells fill about 35% on average, which leaves room
for the lanes' regions to run near 60% locally.

Macros stay in R0 or MY, so their M4 pins (all on one side of the macro)
face a channel or the logic they serve. They sit flush with the core edge
with a halo of at least 2 um, because rows narrower than 14 um beside a macro
get no tap cells. For the same reason the bank channels are 15 um wide.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Region
     - Size
     - Contents
   * - West band
     - 45 x 140 um
     - Update pins, ``upd_ingress``, trigger table, ``spread_scheduler``,
       ``cfg_engine``. The definition table sits at the band's east side
       with its pins facing east into the middle band.
   * - North row
     - 105 x 42 um
     - The four bid-side ladder banks as two mirrored pairs. The banks of a
       pair face each other across a 15 um channel (16.72 + 15 + 16.72 um
       in all), which holds their input muxes, hold cells and output
       registers.
   * - South row
     - 105 x 42 um
     - The four ask-side ladder banks, arranged the same way.
   * - Middle band
     - 105 x 56 um
     - ``leg_fetch`` and ``leg_crossbar``, fed straight from the channels,
       with the bid lane's front end in the north half and the ask lane's in
       the south half.
   * - East region
     - 75 x 140 um
     - The rest of each lane (bid north, ask south). The bid book bank is
       flush with the north-east corner and the ask book bank with the
       south-east, both with pins facing west. ``quote_out`` and the quote
       pins are on the east edge between them, ``host_port`` and the host
       pins at the north-east.

The widths add up to the core (45 + 105 + 75 = 225 um) and the middle band is
what the two bank rows leave (140 - 2 x 42 = 56 um). This keeps the crossbar,
which moves eight 64-bit buses every cycle, between the two bank rows where
every bank's output leaves its channel, and it gives each lane the middle band
and half of the east region. The density of each region is recorded in runs/
after the first placement, and the regions are resized from it.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 24

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - ``upd_*``
     - 130
     - M4
   * - East
     - ``quote_*``
     - 130
     - M4
   * - North, east end
     - ``host_*``, ``host_clk``, ``host_rst_n``
     - 143
     - M5
   * - South
     - ``clk`` and ``rst_n`` near the centre, scan ports east of the bank
       row
     - 19
     - M5

With 130 pins on a 140 um edge the pins are about 1 um apart, some 22 M4
tracks, so they can follow the bit order of the logic behind them. Signals
route on M1 to M7.

Each SRAM input needs about 50 ps of hold at every corner, which is one or two
hold cells on each of the 1,077 SRAM input pins (clock pins excluded). That is
at most 2,154 cells of 0.058 um2 (``HB1xp67``), about 126 um2 and 4% of the
instance count.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - along rows
     - Cell rails
   * - M5
     - vertical
     - Straps over the whole core and the macros
   * - M6
     - horizontal
     - Straps over the whole core and the macros
   * - M7
     - vertical
     - Straps that are the block's supply pins

The macros' supply pins are M4 stripes across their whole width, which the M5
straps above them reach with V4 vias. The M6 to M7 vias are given an
explicit cut pitch, because the default via arrays there break the V6 spacing
rule.

Static IR drop is at most 3% per rail, 21 mV of the 0.7 V TT supply on each
of VDD and VSS. The block is flat, so the whole 3% belongs to its own grid,
from the M7 pins down to the cells. The specification gives the macro
powers in the table below. The fakeram Liberty already puts about 1.35 pJ on each clock
edge of every macro, about 2.3 mW at 870 MHz, and sign-off adds the two. The
sign-off figure is therefore conservative, by about 28 mW in all.

.. list-table::
   :header-rows: 1
   :widths: 28 10 20 20 22

   * - Macro
     - Count
     - Specification
     - Liberty clock pin
     - Sign-off total
   * - ``fakeram_256x64``
     - 10
     - 2.0 mW each
     - 2.3 mW each
     - 43.4 mW
   * - ``fakeram7_64x256``
     - 1
     - 2.0 mW
     - 2.3 mW
     - 4.3 mW
   * - ``fakeram7_128x64``
     - 1
     - 1.0 mW
     - 2.3 mW
     - 3.3 mW
   * - All macros
     - 12
     - 23.0 mW
     - 28.1 mW
     - 51.1 mW (73 mA at 0.7 V)

The standard-cell power comes from the workload run's activity. The strap
pitch is set by the grid script and tightened if the first routed database
misses the limit. Figures that rest on the fakeram views are estimates.

Test structure
--------------

The block has full scan. Synthesis maps flops to ``DFFHQN`` cells, and after
the floorplan every flop is swapped for an ``SDFH`` scan flop. The chains are
stitched by location after a first global placement.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Contents
   * - 0 to 6
     - ``clk``
     - The core flops, with the seven chains balanced in length
   * - 7
     - ``host_clk``
     - The host-side flops

A chain never mixes clock domains, and none ends on the first stage of a
synchronizer, so that no output port is driven by a flop that can go
metastable in functional mode. ``SDFH`` has only an inverted output, so the
chains invert at every flop and the shift check allows for that. The clock
gates are ``ICGx1_ASAP7_75t_L`` cells behind ``clock_gate``, with SE tied to
``scan_en`` so that gated flops shift. They gate the wide enabled register
groups: the lanes' level files, the snapshot register, the definition staging
register and the output FIFO storage. The SRAMs are black boxes for scan. A
shift simulation passes a pattern through every chain.

Size
----

The block is estimated at about 52,000 instances plus the 12 macros. The
specification's ceiling is 104,000, twice the estimate. The hold cells on the
SRAM inputs account for up to about 2,150 of them. The pricing lanes move the
size most, so ``PRICING_LANES`` is set after trial synthesis. Two lanes are
planned. One lane is accepted only with the shorter cycle table described in
`Cycle plan`_, at one spread every 8 cycles.
