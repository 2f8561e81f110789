Seamount-IPE interface
======================

Seamount-IPE takes normalized outright book updates and in-band configuration
on one 128-bit stream, prices crack and inter-commodity spreads on both sides
to four levels, and sends quote packets and read-back responses on a second
128-bit stream. A host in its own clock domain reads snapshots of the implied
book. This document gives what is seen at the ports and through the
configuration registers, in enough detail to verify the block from it. The
pricing arithmetic is given exactly in `Pricing`_.

Ports
-----

All streams use valid/ready: a beat is transferred in each cycle in which both
valid and ready are high. A source keeps valid and the data stable until the
beat is taken.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 870 MHz at the base revision and 900 MHz after the ECO
   * - ``rst_n``
     - in
     - ``clk``
     - Core reset, active low, asynchronous to ``clk`` at the pin
   * - ``host_clk``
     - in
     - 
     - Host snapshot clock, 400 MHz, asynchronous to ``clk``
   * - ``host_rst_n``
     - in
     - ``host_clk``
     - Host reset, active low, asynchronous at the pin
   * - ``upd_valid``, ``upd_ready``
     - in, out
     - ``clk``
     - Update stream handshake (west edge)
   * - ``upd_data[127:0]``
     - in
     - ``clk``
     - Update stream beat, see `Update stream`_
   * - ``quote_valid``, ``quote_ready``
     - out, in
     - ``clk``
     - Quote stream handshake (east edge)
   * - ``quote_data[127:0]``
     - out
     - ``clk``
     - Quote stream beat, see `Quote stream`_
   * - ``host_req_valid``, ``host_req_ready``
     - in, out
     - ``host_clk``
     - Snapshot request handshake (north edge)
   * - ``host_req_spread[5:0]``
     - in
     - ``host_clk``
     - Spread whose implied book is requested
   * - ``host_resp_valid``, ``host_resp_ready``
     - out, in
     - ``host_clk``
     - Snapshot response handshake
   * - ``host_resp_data[127:0]``
     - out
     - ``host_clk``
     - Response beat k: ``[127:64]`` bid book entry of level k,
       ``[63:0]`` ask book entry of level k
   * - ``host_resp_last``
     - out
     - ``host_clk``
     - High on the last beat of a response
   * - ``host_resp_status[1:0]``
     - out
     - ``host_clk``
     - 0 complete snapshot, 1 aborted by a core reset; held for every beat
   * - ``scan_en``
     - in
     - both
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - both
     - Scan chains. Chains 0 to 6 hold ``clk`` flops, chain 7 holds
       ``host_clk`` flops. In the RTL the outputs are tied low and the inputs
       are unread; the chains are stitched in the layout.

Update stream
-------------

Bits ``[127:124]`` of ``upd_data`` give the beat type. Fields not listed are
ignored and should be zero.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Type
     - Code
     - Fields
   * - Book update
     - 1
     - ``[123:118]`` instrument, ``[117]`` side (0 bid, 1 ask),
       ``[116:113]`` level (0 to 15), ``[55:32]`` quantity in contracts
       (unsigned), ``[31:0]`` price in leg ticks (signed)
   * - Configuration write
     - 2
     - ``[123:120]`` target, ``[119:108]`` address, ``[63:0]`` data
   * - Configuration read
     - 3
     - ``[123:120]`` target, ``[119:108]`` address, ``[107:100]`` tag
   * - Definition commit
     - 4
     - ``[123:118]`` spread
   * - Any other
     - 0, 5 to 15
     - Dropped and counted in the status register

A book update overwrites the ladder entry of (instrument, side, level) with
the price and quantity. A quantity of 0 empties the level. An update to
level 0, 1, 2 or 3 also sets pending every spread that the trigger entry of
(instrument, side) lists. An update to levels 4 to 15 changes the ladder only.

``upd_ready`` is low while ``rst_n`` is asserted, through the table clear that
follows it (`Resets`_), and whenever the ingress cannot take a beat. Beats are
processed in stream order. Configuration beats are handled one at a time,
each after the previous one has finished, and a definition commit takes about
55 cycles while the reciprocal is formed. While a configuration beat is
handled the ingress takes up to two further beats into its queue, none behind
a read, and then holds ``upd_ready`` low, so a commit holds the stream from
the third beat behind it. A configuration read is answered on the quote
stream; the ingress takes no further beat until its response has been sent,
and no new quote packet starts while the response waits to be loaded, so a
read that follows a commit can pause the quotes for that long.

Configuration targets
---------------------

.. list-table::
   :header-rows: 1
   :widths: 8 18 26 12 36

   * - Target
     - Table
     - Address
     - Access
     - Data
   * - 0
     - Ladder
     - ``{instrument[5:0], side, level[3:0]}``
     - read
     - ladder entry
   * - 1
     - Trigger table
     - ``{instrument[5:0], side}``
     - read, write
     - bit s set: spread s is fed by this instrument side
   * - 2
     - Definition staging
     - word 0, 1 or 2
     - read, write
     - definition word
   * - 3
     - Definition table
     - ``{spread[5:0], word[1:0]}``
     - read
     - committed definition word, word 3 formed at commit
   * - 4
     - Implied book
     - ``{side, spread[5:0], level[1:0]}``
     - read
     - book entry
   * - 5
     - Status
     - 0 or 1
     - read
     - see `Status registers`_

In the addresses of targets 0, 1 and 4, ``side`` is as in a book update
(0 bid, 1 ask). Address bits above the listed width must be zero. A write to a
read-only target, an access to target 6 to 15 or an address out of range
changes nothing, is counted as a bad configuration access, and a read of it
returns data 0 with the error bit set. A write to the trigger table takes
effect for every book update after it in the stream. Because pricing reads
both sides of each leg, a spread is kept current only if the trigger entries
of both sides of each of its legs' instruments list it.

Entries
~~~~~~~

.. list-table:: Ladder entry (64 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[31:0]``
     - price in leg ticks, signed
   * - ``[55:32]``
     - quantity in contracts, 0 means the level is empty
   * - ``[63:56]``
     - 0

.. list-table:: Definition words (four 64-bit words, 256 bits)
   :header-rows: 1
   :widths: 20 80

   * - Word, bits
     - Field
   * - 0 ``[31:0]``
     - leg 0
   * - 0 ``[63:32]``
     - leg 1
   * - 1 ``[31:0]``
     - leg 2
   * - 1 ``[63:32]``
     - leg 3
   * - 2 ``[7:0]``
     - lot multiple M, unsigned
   * - 2 ``[23:8]``
     - tick divisor D, unsigned, the spread tick in base units
   * - 2 ``[63:24]``
     - unused: stored and read back as written, ignored by pricing
   * - 3 ``[50:0]``
     - reciprocal, floor(2^50 / D), or 0 when D is 0 (formed at commit)
   * - 3 ``[62:51]``
     - read as 0 (the table keeps fetch hints here, formed at commit)
   * - 3 ``[63]``
     - priceable (formed at commit)

.. list-table:: Leg field (32 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[0]``
     - valid
   * - ``[6:1]``
     - instrument
   * - ``[7]``
     - direction, 0 buy, 1 sell
   * - ``[15:8]``
     - ratio r, unsigned, contracts of this leg per spread unit
   * - ``[31:16]``
     - weight w, unsigned: ratio times the value of one leg tick, in base
       units of the spread

.. list-table:: Book entry (64 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[31:0]``
     - implied price in spread ticks, signed
   * - ``[55:32]``
     - quantity in spread lots
   * - ``[56]``
     - level valid
   * - ``[57]``
     - price saturated
   * - ``[63:58]``
     - 0

An empty book level is all zeros.

Definition staging and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writes to target 2 fill the staging words 0 to 2, which the pricer never
reads. A definition commit for spread s copies the staging words into the
definition table entry of s in one cycle, with word 3 formed from them, and
then sets spread s pending. The staging words keep their values, so several
spreads can be committed from one staging with small changes. A spread is
priceable when at least one leg is valid, every valid leg has a ratio of at
least 1, M is at least 1 and D is at least 1. A valid leg of weight 0 is
allowed and adds nothing to the sum. A commit of a definition that
is not priceable is accepted, counted in the status register, and prices the
spread as having no levels.

Status registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Address
     - Bits
     - Field (counters saturate at all ones and clear only on ``rst_n``)
   * - 0
     - ``[15:0]``
     - definition commits, priceable or not
   * - 0
     - ``[31:16]``
     - commits of definitions that are not priceable
   * - 0
     - ``[47:32]``
     - dropped beats of an unknown type
   * - 0
     - ``[63:48]``
     - bad configuration accesses
   * - 1
     - ``[31:0]``
     - quote packets sent
   * - 1
     - ``[47:32]``
     - snapshots served with complete status
   * - 1
     - ``[63:48]``
     - snapshot requests cancelled because the host was reset

A quote packet is counted at the handshake of its last beat. A snapshot is
counted as served once the core has loaded its snapshot register, even when a
host reset then drops the response. A status read returns the counts of one
cycle between the read's acceptance and its response.

Quote stream
------------

Bits ``[127:124]`` of ``quote_data`` give the beat type.

.. list-table:: Quote beat (type 8), four beats per packet
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[123:118]``
     - spread
   * - ``[117:116]``
     - level k, equal to the beat's position in the packet (0 first)
   * - ``[115]``
     - bid level k valid
   * - ``[114]``
     - ask level k valid
   * - ``[113]``
     - bid price saturated
   * - ``[112]``
     - ask price saturated
   * - ``[111:80]``
     - bid price in spread ticks, signed
   * - ``[79:56]``
     - bid quantity in spread lots
   * - ``[55:24]``
     - ask price in spread ticks, signed
   * - ``[23:0]``
     - ask quantity in spread lots

A level that does not exist has its valid bit, saturation bit, price and
quantity all 0. The four beats of a packet are sent back to back when
``quote_ready`` is high, and nothing else is sent between them.

.. list-table:: Read-back response (type 9), one beat
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[123:120]``
     - target of the read
   * - ``[119:108]``
     - address of the read
   * - ``[107:100]``
     - tag of the read
   * - ``[99:65]``
     - 0
   * - ``[64]``
     - error: bad target or address
   * - ``[63:0]``
     - data

Every priced spread gives exactly one quote packet, and its book entries are
written with the same levels. The book writer and the quote port take each
beat of the output FIFO independently, so a book read or snapshot can show a
pricing whose packet has not yet left the port (while ``quote_ready`` is low),
or not yet show one whose packet has left (while a snapshot holds the book
writes). Quote packets leave in the order in which their spreads were
dispatched. At most one quote packet starts on the port between the
acceptance of a configuration read and its response, whether or not
``quote_ready`` is low.

Pricing
-------

A spread is priced for each side X (bid or ask) from the first four levels of
the ladders of its valid legs. The arithmetic is exact on integers.

Leg j reads its ladder side and sign as follows.

.. list-table::
   :header-rows: 1

   * - Leg direction
     - Bid side reads
     - Ask side reads
     - Sign of its term
   * - buy
     - bid ladder
     - ask ladder
     - +1
   * - sell
     - ask ladder
     - bid ladder
     - -1

For leg j with ratio r and the spread's lot multiple M, a spread lot needs
c = r x M contracts. Its ladder levels 0 to 3 have quantities Q0 to Q3 and
prices P0 to P3.

1. **Leg length.** The leg ends at its first empty level: L is the number of
   leading levels with a non-zero quantity (0 to 4). Leftover contracts at the
   end of the leg are discarded.
2. **Fold.** With C_l = Q0 + ... + Ql and A_l = floor(C_l / c) for l < L, the
   folded count of level l is F_l = A_l - A_(l-1), with A_(-1) = 0. So each
   level's leftover contracts are carried into the next level. A non-empty
   level with F_l = 0 is skipped.
3. **Walk.** Each leg starts at its first level that is not skipped, with
   its remaining count R equal to that level's F. If some valid leg has no
   such level, the side has no levels. Otherwise steps k = 0, 1, 2, 3 each
   emit an implied level: the quantity is m = the smallest R over the valid
   legs, and the sum is S = sum over valid legs of sign x w x P at the leg's
   current level. Then m is taken from every leg's R, and each leg whose R
   reaches 0 moves to its next level that is not skipped. The walk ends after
   the step in which some leg has no such level, or after step 3.
4. **Rounding.** The implied price is floor(S / D) for the bid and
   ceil(S / D) for the ask, in spread ticks. A result outside the signed
   32-bit range is replaced by -2^31 or 2^31 - 1 and the level's saturation
   bit is set.

Every step emits at least one spread lot, because skipped levels are folded
away. Two adjacent levels may carry the same rounded price, when the legs
move by less than one spread tick between them; both are reported. A spread
that is not priceable has no levels on either side and is never fetched.

Example: a 3:2:1 crack quoted in 0.01 $/bbl, with a base unit of
0.0001 $/bbl, sells 3 crude (tick 0.01 $/bbl, r = 3, w = 3 x 100 = 300) and
buys 2 RBOB and 1 heating oil (tick 0.0001 $/gal, 42 gal/bbl, w = 2 x 42 = 84
and 1 x 42 = 42), with D = 300. With crude at 8,000, RBOB at 25,000 and heating
oil at 26,000, S = 84 x 25,000 + 42 x 26,000 - 300 x 8,000 = 792,000, and
the spread price is 792,000 / 300 = 2,640, or 26.40 $/bbl.

Scheduling and ordering
-----------------------

A 64-bit pending vector holds the spreads waiting to be priced. The
scheduler dispatches the first pending spread at or after the one following
the last dispatched spread, wrapping at 63. After a reset the search starts at spread 0. Dispatch clears its pending bit.
A dispatch clears the bit of its spread even when a trigger entry sets that
bit in the same cycle, because the ladder write behind that entry was issued a
cycle earlier and the fetch reads after it. A set in any later cycle leaves
the spread pending, so it is priced again. Dispatch is held in the cycle of a
definition commit, so a commit always leaves its spread pending.

Where requests meet on one resource the outcome is fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Ladder write against a fetch of the same bank
     - The write takes the bank and the fetch waits a cycle. The write sets
       pending every spread that it triggers, so a spread whose fetch
       overlapped it is priced again with the new ladder. A fetch that has
       waited four cycles in a row takes its bank in the next cycle, and the
       ingress holds the conflicting write back.
   * - Trigger set against dispatch of one spread
     - In the same cycle, the dispatch clears the bit and its fetch sees the
       new ladder. In a later cycle, the spread stays pending and is priced
       again.
   * - Definition commit against dispatch of the same spread
     - A spread already dispatched is priced with the definition it read.
       The commit sets the spread pending, so the new definition is priced
       next.
   * - Snapshot against book write
     - A snapshot reads the book between spreads. The book writes of one
       spread are never interleaved with a snapshot of that spread, so a
       snapshot holds the four levels of one pricing on each side.
   * - Read-back against pricing
     - At most one quote packet starts between the read's acceptance and its
       response.
   * - Configuration access against pricing on a table
     - The configuration access takes the table port and pricing waits.
   * - Order of configuration and book updates
     - Beats take effect in stream order.

The final quote of each spread, after the stream goes idle and the pending
vector empties, is the pricing of that spread on the final ladders and
definitions. Spreads that are pending together leave in round-robin order.
For example, after a reset, one book update whose trigger entry lists spreads
3, 10 and 40 gives quote packets for 3, 10 and 40 in that order, and if
spread 20 was the last one dispatched before the update, the order is 40, 3,
10. Where sets arrive while others are pending, the order follows the same
rule at each dispatch.

Throughput and latency
----------------------

With two pricing lanes the engine prices one spread every 4 cycles while it
has work, when no two legs of a spread share an instrument group
(instrument[5:4]) and no ladder writes arrive. With one lane it is one spread
every 8 cycles. Legs that share a group take one extra fetch round of 4
cycles for each further leg in the most crowded group. Each ladder write that
lands on a bank in use delays the engine by one cycle, and each snapshot by 4
cycles.

The latency from the cycle in which a book update is accepted to the cycle in
which the last beat of the resulting quote packet is presented with
``quote_ready`` high is at most 24 cycles when the engine is idle, no two legs
share a group, and ``quote_ready`` stays high.

Host snapshot port
------------------

The host requests the implied book of one spread with a handshake on
``host_req_*``. ``host_req_ready`` is high only when no request is
outstanding, the host side is out of reset, and the core is neither in reset
nor clearing its tables. After the request the block returns either four
beats with status 0, holding the book of one pricing of that spread (or all
zeros where none has been written since the last clear), or one beat with
status 1 (aborted, data 0), each ended by ``host_resp_last``. The response is
held until ``host_resp_ready`` takes each beat. Only one request is
outstanding at a time.

A core reset that arrives before the snapshot has been taken aborts the
request. A core reset after the snapshot has been taken leaves the response
whole. A response is never a mix of two snapshots. A host reset drops the
request, and the core cancels it if it has not yet taken the snapshot, so a
later request is always answered with its own spread.

Resets
------

Each reset is active low and passes a three-stage synchronizer in its own
domain. Both clocks must run while either reset is asserted. While neither
reset is asserted, ``clk`` or ``host_clk`` may stop. The snapshot handshake
has no time-out, so a transfer waits for the stopped clock and completes when
it returns.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 cycles of ``clk``
     - Clears the core: pending spreads, counters, pipelines, the output
       FIFO. After it ends, all twelve tables (ladders, trigger table,
       definition table, both book banks) are written to zero over 256
       cycles. ``upd_ready`` stays low until the clear is done. Nothing is
       sent on the quote stream during reset and clear.
   * - ``host_rst_n``
     - 8 cycles of ``host_clk``
     - Clears the host side: the outstanding request and any response in
       progress are dropped. The core keeps its tables and books, and
       cancels a request that it had not yet answered.

A port's outputs may still change on the first four edges of its clock after
its reset pin falls, while the reset passes the synchronizer. The ports still
take transfers on those edges, and such a beat or request is lost with the
reset: an update beat taken there is dropped, a configuration read taken there
is never answered, and a host request taken there is dropped with the host
side. From then on ``upd_ready``, ``quote_valid`` and ``host_resp_valid`` are
low until the reset and, for the core, the clear are over. A core reset clears
the output FIFO and closes the quote port from the first cycle of the
synchronized reset, so it can cut a quote packet short before its last beat.
The level field of the next packet's beat 0 marks where that packet starts.
``upd_ready`` rises about 260 cycles after ``rst_n`` rises. A core reset also
clears the definition staging words to zero.

While the core is in reset or clearing, the host side sees it through a
synchronizer, keeps ``host_req_ready`` low and ends an outstanding request
that has no snapshot yet with an aborted response. Each side, on leaving
reset, waits until it sees the other's request or acknowledge low before it
starts a transfer. The two resets may be asserted in any order and overlap in
any way.
