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
The crossbar hands each level to its leg slot in the pricing lane, which
prices the bid side of the spread and then the ask side. The lane's results
are paired by level in the quote output and go into one output FIFO, which
feeds both the quote port at the east edge and the book writer that keeps the
two book banks. The host port at the north edge reads a snapshot of one
spread's book across the clock boundary. The configuration engine sits beside
the ingress and reaches every table, and it clears all twelve SRAMs after a
core reset.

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
     - Queues and decodes each beat, writes book updates into the ladder,
       reads the trigger entry for updates to levels 0 to 3, passes
       configuration beats on one at a time in stream order, drives
       ``upd_ready``
     - trigger table, one ``fakeram7_128x64``
   * - ``ladder_banks``
     - ``u_ladder``
     - Eight banks, bank {instrument[5:4], side}, address
       {instrument[3:0], level}. Each bank arbitrates clear, configuration,
       ingress write and fetch read in that order, with the fetch's
       starvation rule, and registers its output in its channel
     - eight ``fakeram_256x64``
   * - ``spread_scheduler``
     - ``u_scheduler``
     - 64-bit pending vector, round-robin pick over the vector and the
       arriving trigger entry, dispatch when the lane and the output credit
       allow
     - flops
   * - ``def_table``
     - ``u_def``
     - Definition table, read at dispatch. Its output feeds the first bank
       read and is then held in a 256-bit register. Written by commits
     - one ``fakeram7_64x256``
   * - ``leg_fetch``
     - ``u_fetch``
     - Bank and address of each leg for each side, four levels per leg,
       extra rounds when legs share a group, waits on bank conflicts
     - flops
   * - ``leg_crossbar``
     - ``u_xbar``
     - Eight registered bank outputs to the four leg slots of each lane
     - flops and muxes
   * - ``pricing_lane``
     - ``u_lane0`` (and ``u_lane1`` with two lanes)
     - Contract totals, lot-count dividers, weighted prices, level file,
       allocator, sum and exact rounding
     - flops
   * - ``quote_out``
     - ``u_quote``
     - Pairs bid and ask levels into quote beats, output FIFO and its
       credit, read-back responses
     - flops
   * - ``book_writer``
     - ``u_book``
     - Writes four levels per side from the output FIFO, serves snapshot
       and configuration reads
     - two ``fakeram_256x64`` (bid, ask)
   * - ``snapshot_engine``
     - ``u_snapshot``
     - Core side of the snapshot handshake, loads the 512-bit snapshot
       register from the book banks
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

The number of lanes is ``PRICING_LANES`` in ``seamount_pkg``, set to 1 (see
`Size`_). The RTL still builds with 2, in which case ``u_lane0`` prices the
bid and ``u_lane1`` the ask.

Data flow
---------

Take a 3:2:1 crack, spread 5, that sells crude (instrument 2) and buys RBOB
(instrument 17) and heating oil (instrument 33). The three legs lie in groups
0, 1 and 2. An RBOB bid update at level 0 is accepted in cycle 0 and
registered in the ingress. In cycle 1 the ingress writes the price and
quantity into the group 1 bid bank at address {1, 0} and reads trigger entry
{17, bid}, whose bit 5 is set. In cycle 2 the scheduler picks from the
pending vector ORed with that entry, dispatches spread 5 and issues the
definition table read. The dispatch clears bit 5 even though the entry sets it
in the same cycle. That is safe because the fetch reads after the ladder write
behind the entry.

The definition arrives in cycle 3, and the fetch issues level 0 of every leg
straight from the table's output. To keep that path short, the commit stores
the first valid leg of each instrument group in word 3 bits [62:51], so the
bank addresses need no search over the legs. The bid side reads RBOB and
heating oil from the group 1 and group 2 bid banks and crude from the group 0
ask bank, because a sell leg contributes its ask side to the implied bid.
Levels 1 to 3 follow one per cycle, and then the ask side reads the three
other banks for four cycles. The bank outputs are registered in the channel
beside each bank pair and again in the crossbar, and the lane receives each
level three cycles after its read is issued.

The lane forms the lot count and the weighted price of every level as it
arrives, and walks the four implied levels once the side's last level is in.
``quote_out`` holds the bid levels until the ask level of the same index
arrives, and puts each pair into the output FIFO as one quote beat. Beat k is
presented on the port, and the book writer writes level k of both sides at
address {5, k}. The whole path is 24 cycles (`Cycle plan`_).

Configuration beats follow the same ingress in stream order, one at a time.
Writes reach their table through ``cfg_engine``, and read-back responses go
out on the quote stream between packets. A host snapshot is loaded from the
book banks between the book writes of two spreads into a 512-bit register
that the host side then sends as four beats.

Pricing lane
------------

The lane computes exactly what *Seamount-IPE interface*, section Pricing,
states. Its hardware is as follows.

Each of the four leg slots keeps a running total of the leg's contracts over
levels 0 to 3. The total stops growing at the leg's first empty level, so
later levels add no lot and the walk ends there. A divider turns the total
into the cumulative lot count A = floor(C / c), where the contracts per lot c
are the leg's ratio times the lot multiple, formed at dispatch. The divider
has 13 restoring radix-4 rows, each comparing with one, two and three times c
at once, and is cut into four stages of 4, 3, 3 and 3 rows. The weighted price
(signed 32-bit price times unsigned 16-bit weight) is formed in the last
divider stage, from a weight registered a stage ahead. Both results go into a
level file of two banks, so that one job fills a bank while the allocator
walks the other, and a new job can arrive every 4 cycles.

The allocator keeps the lots taken so far rather than a count per leg. A
leg's current level is its first level whose cumulative count exceeds the
lots taken, which moves exhausted legs on and passes over the levels that a
fold would skip. Each step takes the smallest current count of the valid legs
as the new total taken and sums the four weighted prices at the current
levels. That step is one cycle because each step's total feeds the next. The
lots of a step are the difference of two totals, formed behind the step
register.

The sum is divided by the tick divisor D without a divider. ``cfg_engine``
forms the reciprocal floor(2^50 / D) at commit, one quotient bit per cycle,
and stores it in definition word 3. The first rounding stage estimates the
quotient as the sum times the reciprocal, shifted down by 50. The second
stage forms the remainder, corrects the estimate by one where needed, rounds
up for the ask where the remainder is not zero and saturates the result to
32 bits.

A job that is not priceable gets no levels and gives four empty results, at
the same latency as a job whose levels came back to back. The job registers
and every level file entry sit behind clock gates.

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
     - floor(2^50 / D) is 2^50 at D = 1. The reciprocal is less than one
       below 2^50 / D, and abs(S) is below half of 2^50, so its error moves
       the quotient by less than one half.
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

The rounding multiply is the largest single block in the lane. It is split
into two products: the whole sum times the upper 26 bits of the reciprocal,
and the sum without its low 23 bits times the lower 25 bits. The cut loses
less than 0.25, which with the reciprocal's error keeps the estimate within
one of the floor, so one correction is exact and rounding takes two stages.

Cycle plan
----------

Latency counts from the cycle in which ``upd_valid`` and ``upd_ready`` are
both high (cycle 0) to the cycle in which the last beat of the resulting quote
packet is presented with ``quote_ready`` high. The specification's limit is
24 cycles with an idle engine and no shared group. The table was measured in
simulation on an isolated update with one lane.

.. list-table:: Cycle table, one lane, idle engine, no shared group
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Step
   * - 0
     - Update accepted on the port and registered in the ingress
   * - 1
     - Ladder write and trigger read issued
   * - 2
     - Trigger entry arrives, pick over the pending vector and the entry,
       dispatch, definition read issued
   * - 3
     - Definition data, level 0 bank reads issued from the table output
   * - 4
     - Bank output register in the channel, level 1 reads
   * - 5
     - Crossbar register, level 2 reads
   * - 6
     - Bid level 0 reaches the lane, level 3 reads
   * - 7 to 10
     - Ask reads of levels 0 to 3, bid level 3 reaches the lane in cycle 9
   * - 9 to 12
     - Divider stages of bid level 3, its weighted price in cycle 12
   * - 10 to 13
     - Ask levels 0 to 3 reach the lane
   * - 13
     - Allocator step 0 of the bid side and its sum
   * - 14 and 15
     - Rounding of bid level 0
   * - 16 to 19
     - Bid levels 0 to 3 leave the lane and wait in ``quote_out``
   * - 20 to 23
     - Ask levels 0 to 3 leave the lane, each paired with its bid level
       into a quote beat
   * - 21 to 24
     - Quote beats 0 to 3 presented

The lane's latency from a side's last level to its level-0 result is 7 cycles:
four divider stages, the allocator step with its sum, and two rounding stages.
The allocator starts only once the side's last level is in the level file, so
the latency is the same for every job. A leg whose levels 0 to 2 are all
skipped therefore costs nothing extra. That late-start case is the reason the
walk waits for the last level rather than starting on the first.

The workload run reports ``FIGURE quote_latency_cycles`` 24, exactly the
limit, so there is no spare cycle. An earlier table reached 24 only with two
lanes. One lane fits because two cycles were taken out in front of the lane:
the scheduler picks from the trigger entry as it arrives, and the first bank
read comes from the definition table's output. Removing the bank output
register in the channel would give one more cycle, but it would put the SRAM's
clock-to-output on the crossbar path, and it has not been done. With two lanes
both sides are read in cycles 3 to 6 and the last beat is presented in cycle
20.

Throughput and contention
-------------------------

The lane reads one level of each leg per cycle. With the legs in four
different groups one side is fetched in 4 cycles, and the lane prices the bid
side and then the ask side, so the engine prices one spread every 8 cycles
while it has work. The specification's goal is the product of the rate and
the number of lanes, at most 8 lane cycles per spread. Two lanes would read
both sides at once, one spread every 4 cycles.

The workload run measures the rate on a backlog of spreads:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Workload phase
     - Figure
     - Cycles per spread
   * - Backlog without ladder writes
     - ``spread_cycles``
     - 8.000
   * - Sustained ladder updates
     - ``spread_cycles_updates``
     - 12.868
   * - Backlog with snapshots running
     - ``spread_cycles_snapshots``
     - 8.000

The rate under updates depends on the random stream of the run (the
four-state simulator's run of the same bench gave 13.475). Other users of the
banks and the quote stream cost the engine time as follows:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Contention
     - Cost
   * - Legs sharing a group
     - One extra fetch round of 4 cycles on each side for each further leg
       in the most crowded group. With all four legs in one group a spread
       takes 32 cycles and its last beat comes in cycle 48, as the cases run
       measures (16 cycles a spread with two legs in one group).
   * - Ladder write on a bank being fetched
     - One cycle. A fetch that has been refused four cycles in a row takes
       the next cycle, and the ingress holds the conflicting write back.
   * - Configuration access to a table
     - The access takes the port and pricing waits for it. A definition
       commit holds dispatch for one cycle, so the commit leaves its spread
       pending, and holds the update stream for about 55 cycles while the
       reciprocal is formed.
   * - Host snapshot
     - Four cycles of book reads after a spread's level 3 write, while the
       book writes wait in the output FIFO. With one lane the book banks are
       free half of the time, so snapshots cost the engine nothing. With two
       lanes each costs 4 cycles.
   * - Read-back response
     - One beat on the quote stream, sent after at most one further quote
       packet. The read holds the stream and the dispatch until its response
       has been sent.
   * - ``quote_ready`` low
     - The output FIFO fills and the credit check stops dispatch.

The lane never stalls. The output FIFO has two readers, the quote port and
the book writer, and an entry is free once both have taken it. A dispatch
reserves four entries, and each reservation turns into a held entry when its
quote beat enters the FIFO. The scheduler dispatches only when four entries
are free beyond those held and reserved. With one lane a spread holds its
entries from dispatch in cycle 2 to its last beat in cycle 24, so three
spreads (12 entries) are in flight at one every 8 cycles. Two lanes keep five
spreads in flight (18 cycles at one every 4), which is 20 entries, and a
snapshot holds the book writes back for 4 cycles, which needs 4 more. The FIFO
has 24 entries to cover both lane counts. It pops on the port handshake
itself, not on a registered ``quote_ready``.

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

A core reset alone clears the pending vector, counters, pipelines, output
FIFO and definition staging. When it ends, ``cfg_engine`` writes zero to every address of all twelve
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

Every bench run fails on a control output that is unknown once the first
reset has acted, which the four-state simulator can show. The reset runs use
these minimum lengths, alone and together.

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
Timing uses 5% OCV derates early and late on cells and nets. The SRAM views
are typical only, so their delays and setup times are scaled to each corner
as the next section derives. Setup is checked at SS (0.63 V, 100 C) and hold
at SS and FF. Every SDC is in ps and fF, and every tool reads a standard-cell
library before the SRAM views (which are in ns and pF) so that the units hold.

SRAM timing by corner
~~~~~~~~~~~~~~~~~~~~~

The fakeram views give one typical figure for each arc: 218 ps from clock to
read data and 50 ps of setup and hold for the 256x64 bank. Release 1.0
derated them by 10% at every corner, which is far kinder than the kit's own
cells move between corners. We scale them by the kit's LVT cells instead,
read at the operating point that the SRAM pins see in the routed block (the
typical corner on extracted wires: 20.4 ps of slew at the SRAM clock pins,
9.6 fF on the read data outputs and 50.3 ps of slew at the inputs). The scan
flop that the design uses most, ``SDFHx1``, stands in for the SRAM's clocked
arcs and ``BUFx4`` for its output stage.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11

   * - Kit figure (LVT)
     - TT
     - SS
     - FF
     - SS/TT
     - FF/TT
   * - ``SDFHx1`` clock to QN
     - 76.2 ps
     - 109.9 ps
     - 56.1 ps
     - 1.442
     - 0.736
   * - ``SDFHx1`` D setup
     - 20.5 ps
     - 31.4 ps
     - 14.8 ps
     - 1.534
     - 0.725
   * - ``BUFx4`` A to Y
     - 39.8 ps
     - 52.6 ps
     - 31.3 ps
     - 1.321
     - 0.787

The delay factor takes the larger of the clock-to-output and buffer ratios
at SS (1.442) and the smaller at FF (0.736), each the side that is
pessimistic where that corner is judged. The setup factor takes the larger of
the setup and delay ratios (1.534 at SS). The 5% OCV goes on top, because an
instance derate replaces the global one for these cells. The flop's hold
times fall from TT to FF and some change sign, so no hold ratio is taken from
them. The typical 50 ps hold time stands at FF with no relief, and the hold
margin at the SRAM inputs comes from the hold floor below. At SS a memory's
hold time grows with its input latch's delays, so it is scaled there by the
buffer ratio with OCV (1.321 x 1.05 = 1.387, 69.4 ps). The timer applies the
early ``cell_check`` derate to the hold check (``runs/sram_hold_ss.rst``).

Sign-off holds a typical-only view to at least 10% either way at every
corner, so each corner's factor goes on the side that its checks use and the
other side keeps the 10%. A session that loads several corners takes the
slow factors late and the fast ones early. It keeps the typical hold time,
because hold binds at FF there: the SRAM inputs have about 14 ps at FF and
over 55 ps at SS with the longer hold time.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Session
     - Late delay
     - Early delay
     - Setup check
     - Hold check
   * - SS
     - 1.514
     - 0.90
     - 1.610
     - 1.387
   * - FF
     - 1.10
     - 0.699
     - 1.10
     - 1.0
   * - TT
     - 1.10
     - 0.90
     - 1.10
     - 1.0
   * - several corners
     - 1.514
     - 0.699
     - 1.610
     - 1.0

At SS a bank's clock to read data is 330 ps (240 ps in release 1.0) and its
setup 80.5 ps (55 ps). At FF the read data leaves after 152 ps (196 ps). The
TT figures and the TT timing model are unchanged from release 1.0, since
the typical view needs only its 10%. The file ``constraints/seamount_sram.sdc``
holds the model and picks the factors from ``SIGNOFF_ROLE``, which sign-off
sets for each corner and the ECO and view sessions set the same way. It is
read after the mode's constraints by sign-off, the ECO rounds' timing and the
hand-off views, and not by synthesis or the layout stages, so that ``make``
still rebuilds the frozen base layout exactly. ``flow/sram_factors.py``
recomputes the first table from the kit's Liberty.

Hold floor
~~~~~~~~~~

Every hold endpoint at FF reaches at least +10 ps in sign-off's timing in
both modes, the 8 ps uncertainty included. That is about three times the
3.5 ps by which the flow's extraction and sign-off's differ on one layout,
and it leaves room for the few picoseconds by which flat chip-level timing
can read the block differently. Sign-off holds it as a goal of both
configurations.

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
from the pin near the middle of the south edge (about half the core height
away), and the tree
is routed on M5 and above with a non-default rule. The SRAM clock pins are
balanced with the flops. The tree uses LVT buffers, which are unrestricted,
to stay inside 350 ps. The ``host_clk`` tree is small and local to the host
port at the north-east corner.

At 1111 ps the worst pair of flops loses 34.5 ps to uncertainty, up to 80 ps
to skew and up to 35 ps to the 5% derate on a 350 ps insertion (less the
common path), which leaves about 960 ps for clock-to-output, logic and setup.
A path that starts at an SRAM has about 330 ps of clock-to-output at SS
(218 ps scaled by 1.514, an estimate from typical-only views) and a path into
one about 80 ps of SRAM setup, which is why every bank output is registered
in its channel before it crosses to the lane.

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
     - Data, loaded on the ``host_clk`` edge that raises the request and held
       until the transfer ends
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
     - Data, one slot per level, slots 0 to 2 loaded on earlier ``clk`` edges
       and slot 3 on the edge that raises the acknowledge, never reset
   * - ``rst_n``, ``host_rst_n``
     - pin to own domain
     - 1 each
     - ``reset_sync``, three flops

Every path between the two clocks and from the reset pins has a
``set_max_delay -ignore_clock_latency`` of 1000 ps with the hold check cut.
There is no clock group and no blanket false path. Each data register is
loaded on the same edge that raises its qualifying level, or earlier, and the
receiving side reads it late. The first ``clk`` edge at which the request's
synchronizer samples it high comes no earlier than the ``host_clk`` edge that
launched both the request and the spread, and the core loads the spread three
``clk`` cycles after that edge at the earliest. A spread path of at most
1000 ps thus settles with at least 3 x 1111 ps less 1000 ps, about 2.3 ns, to
spare. In the other direction the host reads slot 0 two ``host_clk`` cycles
after its synchronizer first samples the acknowledge high, and slot 3 five
cycles after at the earliest. Slot 3 then has at least 5 x 2500 ps less
1000 ps, 11.5 ns, to spare, and slots 0 to 2, loaded at least one ``clk``
cycle before the acknowledge, more than 5 ns.

ECO revisions
~~~~~~~~~~~~~

Both delivered revisions are scripted ECOs on the routed database of the
frozen scripts. The RTL, logic, floorplan, pins and clock tree stay frozen.
Rounds may resize cells, swap Vt within the SLVT cap of 32% of cells, add or
remove buffers and move cells, and together the rounds of one revision may
touch at most 3% of the instances (1,802 of the 60,085 in the frozen base).
No flops are added, and insertion and skew still hold.

Rounds that both revisions need are shared: they are derived once on the
frozen base, timed at 1149 and 1111 ps, and their result is the 870 MHz
revision. The 900 MHz revision starts from the last shared round and adds
its own rounds at 1111 ps. Repairs go in this order: setup at SS at the
revision's period, hold at FF to zero, then the hold floor, SRAM inputs
first, then functional registers and ports, then scan inputs.

Each round is a change list applied by ``eco/apply.tcl`` to a copy of the
layout before it, which must have the digest that the list names. Setup
rounds come from ``eco/choose.py``, which swaps LVT cells on the worst paths
at SS to their SLVT twins. Those have the same outline and pins, so such a
round leaves placement and wires as they are. It keeps a setup target and a
hold floor in the flow's own timing that allow for the gap between the
flow's extraction and sign-off's (5 ps and 15 ps, derived in the starting
point's run record). Hold rounds come from ``eco/choose_hold.py``, which reads
sign-off's own extraction at FF, so its figures are sign-off's, and puts a
hold buffer on the data input of each endpoint under +12 ps, where it delays
no other endpoint. Every such endpoint must keep +5 ps of setup at SS at both
periods after the buffer. Added and resized cells are placed at their load
and legalized with every other cell locked, and only their nets lose their
wires before incremental routing. ``eco/compare_layouts.py`` then checks the
result against its start.

Speed grade
~~~~~~~~~~~

A third revision runs the same frozen netlist and layout at 950 MHz
(1052 ps, ``signoff/seamount_950.toml``, ``make signoff-950``). It is the
900 MHz revision after rounds of its own, under the same rules and the same
budget counted from the frozen base, of which 180 instances stay unused, so
its rounds may touch 1,578 more. The setup uncertainty stays 34.5 ps, and
the port budgets follow the period (``upd_*`` 473 ps, ``quote_*`` 421 ps,
``host_*`` 1000 ps). The period has its own make variable,
``GRADE_PERIOD_PS``, because ``CLK_PERIOD_PS`` is part of the frozen
stages' stamps.

Flops, latches, clock gates and every cell on a clock net are neither
resized nor moved, so no clock net, clock arrival or scan wire changes. A Vt
swap keeps the footprint and wires, and is open to flops. The ECO stage
moves a named cell to a named site, puts a buffer on a named group of one
net's loads, and resizes a cell without touching clock wires. A resized cell
that the legalizer would move is refused unless the list moves it too.

The rounds are chosen on sign-off's own SPEF, because the flow's extraction
reads setup about 10 ps worse than sign-off here. ``eco/choose_speed.py``
swaps LVT cells to SLVT, weighing each by the failing endpoints it serves
over their 20 worst paths, and adds up the FF speed-ups of all its picks on
every hold path near the +10 ps floor. ``eco/size_trial.tcl`` then tries
larger drives and swaps one at a time, timing setup and hold after each, and
grows a cell in place or shifts up to three row neighbors to make room. The
starting point and the rounds are in ``runs/grade_start.rst`` and
``runs/grade_rounds.rst``.

Floorplan
---------

The outline is computed by the floorplan script from the synthesized
netlist. Every flop is counted at the size of its scan flop (``SDFHx1`` is
1.350 um wide against 1.080 um for ``DFFHQNx1``), the cells and the macros
fill 53% of the core, and the core is about 1.6:1, snapped to whole rows and
M4 tracks (2.16 um) in height and to 0.108 um in width. The macros take:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Macro
     - Area
   * - Ten ``fakeram_256x64``, 16.72 x 42 um
     - 7,022.4 um2
   * - One ``fakeram7_128x64``, 16.72 x 21.6 um
     - 361.2 um2
   * - One ``fakeram7_64x256``, 33.25 x 46.8 um
     - 1,556.1 um2
   * - All macros
     - 8,939.7 um2

The outline was computed from the netlist of the frozen RTL (commit d25ff02)
and is now fixed in the flow's settings, so that later netlists no longer
move it. That netlist has 8,470 um2 of standard cells with scan flops, which
with the macros fill 53.0% of the core.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - Die
     - 234.684 um
     - 146.880 um
     - 34,470 um2
   * - Core
     - 230.364 um
     - 142.560 um
     - 32,841 um2

The core is 1.62:1, and the die adds a margin of 2.16 um on every side.

Macros stay in R0 or MY, so their M4 pins (all on one side of the macro)
face a channel or the logic they serve. They sit flush with the core edge
with a halo of 2.16 um, because rows narrower than 14 um beside a macro get
no tap cells. For the same reason the bank channels are 15.12 um wide.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Region
     - Size
     - Contents
   * - West band
     - full height, width set so that it and the east region run at the
       same density
     - Update pins, ``upd_ingress``, ``spread_scheduler``, ``cfg_engine``.
       The definition table is flush with the west edge between the bank
       rows, pins facing east. The trigger table sits at the top of the
       band against the back of the first north bank, with a tap row to its
       west.
   * - North row
     - 101.5 x 42 um
     - The four bid-side ladder banks as two mirrored pairs. The banks of a
       pair face each other across a channel (16.72 + 15.12 + 16.72 um in
       all), which holds their input muxes, hold cells and output
       registers.
   * - South row
     - 101.5 x 42 um
     - The four ask-side ladder banks, arranged the same way.
   * - Middle band
     - 101.5 um wide, the core height less 84 um
     - ``leg_fetch``, ``leg_crossbar`` and the lane's front end (contract
       totals, dividers, weighted prices, job registers), fed straight from
       the channels.
   * - East region
     - the rest of the width
     - The lane's level file, allocator and rounder, ``quote_out``,
       ``book_writer``, ``snapshot_engine`` and ``host_port``. The bid
       book bank is flush with the north-east corner and the ask book bank
       with the south-east, both with pins facing west.

The bank row is two pairs of 48.56 um set back to back with two halos
between them, 101.5 um in all on the 0.108 um grid. The middle band is what
the two bank rows leave. This keeps the crossbar, which takes the eight
64-bit bank outputs every cycle, between the two rows where every bank's
output leaves its channel. The script sorts logic into the regions by the
registers it feeds, to size the west band and to report the density of each
region after placement. The placer is not fenced, because fences around the
lanes pushed the other logic into the west band and the channels and would
not route (runs/, *First placement*, section Lane fences).

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 24

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - ``upd_*``, above and below the definition table
     - 130
     - M4
   * - East
     - ``quote_*``, between the bank rows
     - 130
     - M4
   * - North
     - ``host_*``, ``host_clk``, ``host_rst_n``, between the bank row and
       the bid book bank
     - 143
     - M5
   * - South
     - ``clk`` and ``rst_n`` at the channel nearest the centre, scan ports
       between the bank row and the ask book bank
     - 19
     - M5

Each group of pins is spread over its range in bit order, so the pins follow
the logic behind them. Signals route on M1 to M7.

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
stitched by location after a first global placement. Once the clock tree is
built, the flops between the first and the last of each chain are reordered
so that the chain takes all the flops of one clock leaf before it moves to
the nearest flop of another leaf. A hop between two leaves can meet a capture
clock that arrives later than the launch, and the scan input then needs a hold
buffer. A hop inside one leaf has no skew, and the direct connection meets
hold with about 12 ps to spare at FF. The reorder cut the hops between leaves
from 7,354 to 712 and the hold buffers of the routed block from about 8,000 to
about 2,500.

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
groups: the lane's job registers and level file, the bank output registers in
the channels, the snapshot register, the definition staging register and the
output FIFO storage. The SRAMs are black boxes for scan. A
shift simulation passes a pattern through every chain.


Verification
------------

The reference model prices exactly as *Seamount-IPE interface* states, and
its self-test checks it against hand-worked examples. It also generates the
case files that the testbench replays. The testbench starts every run from
random flop and memory contents, checks each quote packet, read-back and
snapshot against its own model of the block, and fails on any control output
that is unknown once the first reset has acted. Each run also goes through
the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it checks
   * - ``+test=workload``
     - Backlog rate, rate under sustained updates and with snapshots
       running, latency of single updates into an idle engine (the
       ``FIGURE`` lines)
   * - ``+test=cases``
     - Worked examples, review cases and definitions that cannot be priced,
       shared-group latency and rates, lot counts over the full quantity
       and contract widths on every leg slot, and the generated case files
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Random updates, definitions, trigger writes, reads, bad beats,
       snapshots and ``quote_ready`` patterns against the model
   * - ``+test=conflicts``
     - Requests that meet on one resource
   * - ``+test=config``
     - Every target, bad accesses and the status counters, with the
       dropped-beat and bad-access counters driven past all ones
   * - ``+test=core_reset``, ``+test=host_reset``
     - Each reset alone at its minimum length, and accesses in the first
       cycle after it
   * - ``+test=xfer_resets``
     - Each reset in each host cycle of a snapshot transfer
   * - ``+test=both_resets``
     - Both resets alone, together and overlapping in either order
   * - ``+test=snapshot``
     - Snapshots against quote packets, under a backlog, and their cost
   * - ``+test=order``
     - Round-robin order of spreads pending together, after a reset, around
       the last dispatch and the wrap at 63, and with sets that arrive while
       others wait behind ``quote_ready`` low

To check that the bench can see faults, we run it against mutants of the
RTL. It catches 30 of 30, and 18 of the 20 placed in control logic. The two
that survive change no output with one lane. One is in the ask-side result
queue of the quote output, which one lane never writes because each ask
result pairs at once with a bid result already waiting. The other loads the
job's reciprocal in every cycle instead of once per job, and the held
definition it reads does not change before the lane takes the value.

Size
----

The specification estimates the block at about 52,000 instances plus the 12
macros, with a ceiling of 104,000. The pricing lanes move the size most.
The first trial synthesis gave 82,633 cells with two lanes and 50,031 with
one. After the cycle table lost two cycles in front of the lane, the one-lane
RTL of commit d25ff02 gave 49,828 cells (11,200 of them registers) in the
run of ``runs/placement_one_lane.rst``, and the frozen netlist has 49,816
(sign-off's count, ``runs/signoff.csv``). One lane comes nearest the
estimate, so ``PRICING_LANES`` is 1. One lane prices a spread every 8 cycles, which the
specification accepts, and meets the latency of 24 cycles with the cycle
table above. The routed block has 60,085 instances: 55,825 standard cells
(about 2,600 of them hold buffers from repair), 4,248 tap cells and the 12 macros, with
fill left out.

With one lane the ask side's result queue in ``quote_out`` is never written,
because every ask result meets its bid result already queued and leaves at
once. The netlist still keeps its 239 flops (four entries of 58 bits, the
other bits of each entry having been dropped by synthesis, and the seven
pointer and count flops), about 70 um2. They are a candidate for area
recovery in a later revision. The frozen RTL keeps them.

Two-lane derivative
-------------------

A derivative, ``seamount2``, prices one spread, both sides to four levels,
every 4 cycles for a feed group that one lane cannot follow. It is this RTL
with ``PRICING_LANES`` = 2, with the same twelve memories, ports, clocks,
modes, budgets and pin edges, and an outline and layout of its own. It is
closed flat at 870 MHz (1149 ps), and its slack at 1111 ps is recorded at
every stage for a later 900 MHz revision by timing ECO. The block's three
revisions are not touched by it.

The package takes the lane count from the define ``SEAMOUNT_PRICING_LANES``,
which is 1 unless a build sets it. ``make DESIGN=seamount2 TARGET`` (or
``make seamount2-TARGET``) builds in ``build/seamount2`` with the settings of
``flow/seamount2.mk``: the make variable ``PRICING_LANES`` = 2, which reaches
synthesis, the equivalence reference, the reset simulation and sign-off's
design description ``designs/seamount2.json``, and 8 threads in every stage.
The layout stages are the block's scripts. With one lane the synthesized
netlist is byte-identical to the frozen block's, so none of the block's
layouts changes.

Both sides are fetched together, so the lanes' results reach ``quote_out``
in the same cycle and the last quote beat leaves in cycle 20, 4 cycles
before the budget of 24. The output FIFO keeps its 24 entries, since a
dispatch's reservation now ends sooner, and the bench measures one spread
every 4 cycles on the backlog with it. The spare cycles are left unused while
placed and routed timing show no path that a register stage would serve.

The derivative has no frozen layout to keep, so its layout stages read the
SRAM corner model with the functional constraints from the first placement
on (``constraints/seamount2_flow.sdc``).

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script sized the outline from the derivative's netlist, and the
outline is fixed from its RTL freeze on (``FLOW_CORE``). Its cells with scan
flops (13,201 um2) and the macros (8,940 um2) fill 53.0% of a core of 257.904
by 162.000 um (1.59:1), in a die of 262.224 by 166.320 um.
The macros, channels, taps, grid and pin order are the block's, placed by
the same script, so the bank rows keep their size and the extra area goes to
the middle band (78 um tall) and the east region (107 um wide).

In the first placement the two lanes, about 4,600 um2 each, competed for the
middle band. The ask lane took its south half, and the bid lane was wrapped
around it, with a quarter of its cells in the west band and a third in the
south-east, so that its level file spread over 188 um and its allocator's
paths ran 264 um
(``runs/seamount2_placement.rst``). Each lane is therefore fenced to its half
during global placement alone: the bid lane to the north half of the middle
band and a strip of the east region beside it, the ask lane to the south
halves. A strip 12 um tall along the middle of the band stays open for the
fetch unit and the crossbar, and the rest of the east region for
``quote_out``, the book writer and the host port. The strips are sized so
that the lanes fill their fences to 62% (``flow/lane_fences.py``). The fences
are removed before repair and legalization, whose new cells then go beside
their nets.

Clock tree, hold and pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's pins keep the block's order along every edge, not only its
edges, so that the chip can take either. The floorplan places each interface's
pins as one ordered group, in the order of the block's frozen layout
(``flow/seamount2_pin_order.tcl``, written by ``flow/pin_order.py``).

Its tree is the block's, with one addition: once the tree is balanced, the
root buffer of ``clk`` takes the largest buffer cell. Every sink lies behind
the root, so this moves the whole tree about 3 ps earlier without changing its
skew, towards the insertion that the neighbours are balanced to. With 42% more
sinks on a larger die the tree stays about 5 ps later than the block's at
every corner (``runs/seamount2_closure.rst``).

Hold is repaired to 10 ps after the tree and at global routing, as in the
block, and once more on the routed database (``flow/route_hold.tcl``), to
13 ps on the extraction that sign-off agrees with. Detailed routing takes
about 5 ps from a repair made on global-route wires, and the stage after it
restores what sign-off's +10 ps floor needs. The stage legalizes its new
cells with every other cell locked and reroutes only their nets, and its
output is the layout that sign-off, the views and the own checks read.
