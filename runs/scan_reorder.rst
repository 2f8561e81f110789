Scan order by clock leaf
========================

The first routed runs carried about 8,000 hold buffers for 11,200 flops, and
5,863 of them drove a scan input directly. We compared two routed builds of
the frozen netlist (RTL of commit d25ff02) from a clean checkout: the flow of
commit 9aa1131 on 8 threads, and the flow of commit d0a2e0f on 4 threads,
which adds the reorder. Both builds are deterministic: the first repeated the
figures of the first whole sign-off run exactly.

Cause
-----

The chains are stitched by location after global placement, before the clock
tree exists. The tree builder then clusters the flops into leaves of its own,
so neighbours in a chain hung on different leaves in 7,354 of 11,192 hops.
Where the capturing leaf is clocked later than the launching one, the direct
connection from ``QN`` to ``SI`` misses hold at FF. Inside one leaf it does
not. A scan input with no buffer in the routed database of the first run
showed::

     31.1  108.8 v u_snapshot.snapshot_spread[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0  108.8 v u_book.snapshot_held_spread[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
            108.8   data arrival time
    ...
            91.0   data required time
            17.7   slack (MET)

Fix
---

``flow/scan_reorder.tcl`` runs in the clock-tree stage, after the tree and
before timing repair. Each chain keeps its flops, its first flop (beside its
``scan_in`` buffer) and its last flop (which is never a synchronizer's first
stage). The flops between are visited leaf by leaf: nearest neighbour inside
the current leaf, then the nearest flop of any other leaf. The stage writes
``reports/scan_reorder.txt``::

    chain  flops  leaves  hops before   hops after  wire before   wire after
    0       1578      81          877           81         2976         3282
    4       1578     131         1098          131         3188         4395
    5       1578     147         1329          147         3074         5811
    7        152       7           40            6          298          250

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stitched order (9aa1131)
     - Leaf order (d0a2e0f)
   * - Hops between leaves
     - 7,354
     - 712
   * - Scan wire, by placement distance
     - 21,557 um
     - 29,314 um
   * - Hold buffers, tree stage and global routing stage
     - 6,033 and 1,977
     - 1,371 and 1,262
   * - Standard cells routed, taps and fill left out
     - 61,521
     - 55,825
   * - SLVT share
     - 7.0%
     - 12.7%
   * - Utilization routed
     - 56.8%
     - 55.4%
   * - Global route wire
     - 591,364 um
     - 592,715 um
   * - Setup, routed, 1149 ps and 1111 ps
     - +34.5 ps and -3.5 ps
     - +32.6 ps and -5.3 ps
   * - Hold, routed
     - +7.1 ps
     - +7.9 ps
   * - ``clk`` insertion and skew, SS, extracted
     - 261.6 ps and 28.9 ps
     - 261.7 ps and 28.8 ps
   * - Routing violations after detailed routing
     - 0
     - 0

Every chain of the routed netlist shifts its pattern in the simulator
(``make scan-check`` on ``handoff/seamount.v``, 8 chains, 11,200 flops). The
SLVT share rose because hold buffers are LVT and fewer of them dilute the
share less, and the setup slack moved by under 2 ps, within the spread
between runs. The reorder stays in the flow.
