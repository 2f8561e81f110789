Hold floor: histogram and chosen changes
========================================

Release 1.1 holds every hold endpoint at FF to at least +10 ps in sign-off's
timing, the 8 ps uncertainty included (the plan's section "Hold floor"). To
count what that takes, ``make eco-next-hold ECO_NEXT=shared1`` timed the
frozen base at FF in both modes with the SRAM model, on sign-off's own SPEF
of that layout (``ECO_HOLD_SPEF``, from ``signoff run --only timing``), so
that its figures are sign-off's: the worst endpoint read +4.97 ps there and
+4.40 ps in sign-off's report. The scan (``eco/timing_scan.tcl``) lists every
endpoint under +15 ps and ``eco/hold_histogram.py`` sorts them.

Before the changes
------------------

The two modes gave the same endpoints, because the scan inputs' hold arcs
do not depend on ``scan_en``::

    mode func, worst 4.97 ps, 721 endpoints under 15 ps
      class                        below 0    0 to 5   5 to 10  10 to 15
      port                               0         0         2         4
      register u_lane0                   0         0         0        30
      scan                               0         0         5       665
      sram_input                         0         1         2         3
      all                                0         1         9       702

No SRAM output is near the floor (the nearest, a bank read, has +119 ps at
FF with the model), and every functional register-to-register endpoint under
+15 ps is in the pricing lane. Only ten endpoints are under the floor. That
is far fewer than feared, because the flow's hold repair worked to a 10 ps
margin on its own extraction, which reads hold about 3 ps better than
sign-off's, and almost every endpoint it repaired came out above +10 ps.

Chosen changes
--------------

Sign-off re-extracts the nets that a round cuts, and its coupling to their
neighbours moves by a fraction of a picosecond, so we repaired to +12 ps in
this timing. ``eco/choose_hold.py`` took every endpoint under +12 ps (38 of
them), in the order SRAM inputs, functional registers, ports, scan, and gave
each one ``HB1xp67`` on its own data input. At the SRAM inputs' slew that
cell adds about 15 ps at FF and 27 ps at SS (30 ps with OCV), and it
drives the listed pin alone, so it delays no other endpoint and changes no
scan order. Each endpoint had to keep +5 ps of setup at SS at both 1149 and
1111 ps in the flow's timing after the buffer. The tightest had +540 ps, so
none was refused.

.. list-table::
   :header-rows: 1

   * - Class
     - Under +10 ps
     - Under +12 ps
     - Buffers
     - Worst before
   * - SRAM inputs (trigger table address)
     - 3
     - 3
     - 3
     - +4.97 ps
   * - Functional registers (pricing lane)
     - 0
     - 2
     - 2
     - +10.63 ps
   * - Ports (``host_req_spread`` into the host port)
     - 2
     - 6
     - 6
     - +9.55 ps
   * - Scan inputs
     - 5
     - 27
     - 27
     - +9.16 ps

The list is ``eco/shared1.changes``. It spends 38 of the 1,802 instances that
the late change allows, leaving far more than the 180 to be kept.

After the changes
-----------------

Sign-off's extraction of round ``shared1``, the same scan::

    mode func, worst 12.09 ps, 683 endpoints under 15 ps
      class                        below 0    0 to 5   5 to 10  10 to 15
      register u_lane0                   0         0         0        28
      scan                               0         0         0       643
      sram_input                         0         0         0         3
      all                                0         0         0       674

``signoff run --only slack`` read hold +12.09 ps at FF in both modes on both
revisions (`ECO rounds of release 1.1 <eco_rounds_1_1.rst>`_), so the floor
holds on every class with 2 ps to spare. The worst endpoints now are scan
inputs in the pricing lane that started at +12.1 ps and were left alone.
