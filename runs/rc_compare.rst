Flow extraction against sign-off parasitics (finding R-13)
==========================================================

Question
--------
The finding says the flow's own extraction reads setup about 12 ps worse than sign-off,
and that the flow's timer on sign-off's SPEF reads about 3 ps worse. A derivative of the block
will be closed in the flow. This run asks two things: why the flow's parasitics differ from
sign-off's, and what correction, if any, the flow should apply.

What was run
------------
Layout: the 870 MHz base after the shared ECO round (the release 1.2 clean build, ``eco/shared1``),
which is the layout that base sign-off reads. Slow corner, func mode, clock period 1149 ps.
The constraints are the func and SRAM files, read after each set of wires, with
``SIGNOFF_ROLE=slow``. The libraries are the ECO rounds' slow set (LVT and SLVT).

1. ``flow/rc_compare.tcl`` is one session in the place-and-route tool. It sources the
   flow's ``rc.tcl``, runs the routing stage's extraction
   (``extract_parasitics -for_timing -ext_model_file rcx_patterns.rules``), writes the
   result as a SPEF and reads it back. It then lists the worst 20 setup paths (one per
   endpoint) with their nets, and times those same paths, through the same pins, on
   sign-off's ``SS`` SPEF (``read_spef``). If ``RC_COMPARE_CORRECTION`` is set, it also
   times them on a corrected flow extraction. Each path is reported with its clock
   arrivals, and with cell and wire delays shown separately.
2. ``flow/rc_compare.py`` compares the two SPEFs:

   * on the 229 nets of those paths: total C (ground plus coupling), coupling share,
     sum of resistors, and the Elmore delay to each load;
   * across all 59,326 signal nets (clock and non-default nets left out): a
     least-squares fit of C and R per metal layer and per via layer, using the wire
     lengths and via counts taken from the layout's DEF;
   * the slack change, split into launch clock, data cells, data wires, capture clock,
     CRPR and setup;
   * sign-off's own slack per endpoint, taken from its timing facts;
   * whether sign-off's SS, FF and TT SPEFs differ.

Commands (``<build>`` is a scratch folder outside the repository)::

    FLOW_IN=<release 1.2 build>/build/eco/shared1/eco.odb FLOW_LEFS=<flow LEFs> \
    FLOW_CORNER_LIBS=<slow corner libs incl. SEQ SLVT> PLATFORM_DIR=<asap7> \
    CLK_PERIOD_PS=1149 SIGNOFF_ROLE=slow SIGNOFF_CORNER=SS \
    RC_COMPARE_DIR=<build>/scaled RC_COMPARE_SPEF=<release>/parasitics/SS.spef \
    RC_COMPARE_CORRECTION=rules RC_COMPARE_RULES=<build>/rcx_scaled.rules \
        <place-and-route tool> -no_init -no_splash -exit -threads 4 flow/rc_compare.tcl

    python3 flow/rc_compare.py <build>/base --signoff-spef <release>/parasitics/SS.spef \
        --def <release 1.2 build>/build/eco/shared1/eco.def \
        --signoff-slacks <release>/timing/func/SS/sta.tsv \
        --corner-spefs <release>/parasitics/FF.spef <release>/parasitics/TT.spef \
        --rules $PLATFORM_DIR/rcx_patterns.rules --write-rules <build>/rcx_scaled.rules

Each session takes about 15 s of wall time and peaks at 1.5 GB. The comparison takes about 30 s.

Paths: flow against sign-off slack (ps)
---------------------------------------
Columns:

* *flow*: the flow's timer on the flow's SPEF.
* *so.spef*: the flow's timer on sign-off's SPEF.
* *so.timer*: sign-off's own report.
* *gap*: so.spef minus flow.
* *scaled* and *gap.s*: the per-layer scaled rules (see below).
* *gap.d1*: ``-context_depth 1``.

A positive gap means the flow is pessimistic.

==  ===================================================  ====  =======  ========  ====  ======  =====  ======
 #  endpoint (``u_lane0.`` and the flop suffix dropped)  flow  so.spef  so.timer   gap  scaled  gap.s  gap.d1
==  ===================================================  ====  =======  ========  ====  ======  =====  ======
 1  u_rounder.result_price[23]                           32.7     39.7      39.8   7.0    36.8    3.0     1.8
 2  u_rounder.result_price[26]                           32.8     39.9      39.9   7.1    36.9    3.0     1.9
 3  u_rounder.result_price[30]                           35.5     42.7      42.7   7.1    39.7    2.9     1.9
 4  u_ingress.tail_beat[116] (from port upd_valid)       37.6     39.3      39.2   1.7    40.2   -0.9    -3.2
 5  g_leg[1] divider stage 1 begin_remainder[2]          38.1     44.1      44.3   6.0    42.4    1.7     2.2
 6  g_leg[1] divider stage 1 begin_remainder[4]          38.9     45.1      45.4   6.2    43.4    1.8     2.3
 7  u_rounder.result_price[25]                           39.9     46.9      46.5   7.0    44.0    2.9     2.0
 8  level_file bank0 leg3 level2 term_q[46]              41.7     55.4      53.7  13.7    50.3    5.2     4.6
 9  u_rounder.result_price[14]                           42.4     49.8      50.0   7.4    47.1    2.7     2.9
10  g_leg[2] divider stage 2 begin_remainder[10]         42.5     49.4      49.9   6.9    47.6    1.8     2.8
11  u_rounder.result_price[19]                           43.0     50.5      50.6   7.5    47.7    2.8     2.9
12  u_rounder.result_price[17]                           43.2     50.7      50.8   7.5    47.9    2.8     2.9
13  g_leg[1] divider stage 1 begin_remainder[1]          44.0     50.1      50.3   6.1    48.3    1.7     2.3
14  level_file bank1 leg1 level0 count_q[0]              44.4     54.2      59.6   9.8    51.4    2.8     2.9
15  g_leg[1] divider stage 1 begin_remainder[3]          44.5     50.5      50.7   6.0    48.8    1.7     2.3
16  u_rounder.result_price[11]                           44.6     52.4      52.5   7.8    49.4    3.0     2.9
17  level_file bank0 leg1 level1 count_q[0]              44.8     54.8      60.2  10.1    51.7    3.2     3.1
18  g_leg[0] divider stage 3 begin_remainder[12]         45.1     53.5      53.6   8.4    51.4    2.1     3.0
19  u_rounder.result_price[10]                           45.3     53.1      53.2   7.8    50.1    3.0     2.9
20  u_rounder.result_price[3]                            45.6     53.5      53.6   7.9    50.4    3.1     3.0
==  ===================================================  ====  =======  ========  ====  ======  =====  ======

* Worst setup: flow 32.70 ps, flow timer on sign-off SPEF 39.28 ps, sign-off 39.16 ps. At the
  worst path the gap is 6.5 ps, not the 12 ps the finding quotes.
* Extraction gap (so.spef minus flow): median 7.3 ps, range 1.7 to 13.7 ps. All 20 paths are
  pessimistic in the flow.
* Timer gap (flow timer minus sign-off timer, both on sign-off's SPEF, worst path per
  endpoint): median -0.1 ps, and within 0.5 ps on 18 of the 20 endpoints. The other two
  (rows 14 and 17, ``count_q[0]``) read 5.4 ps better in sign-off's own timer. The 3 ps
  timer gap that the finding quotes is not seen on this layout.

Where the slack moves (sign-off SPEF minus flow SPEF, median [p10 .. p90], ps)
-------------------------------------------------------------------------------
=============  ======================  ====================================
part           base flow extraction    with the scaled rules
=============  ======================  ====================================
launch clock   -3.5 [-4.5 .. -3.5]     -0.6 [-2.0 .. -0.6] (min .. max)
data cells     +7.2 [+6.1 .. +10.2]    +2.6 [+0.2 .. +6.4] (min .. max)
data wires     -0.04 [-0.11 .. -0.03]  -0.1
capture clock  +3.4 [+2.8 .. +4.4]     +0.8 [+0.2 .. +2.2] (min .. max)
CRPR           +0.4                    +0.1
total          +7.3 [+6.0 .. +10.0]    +2.8 (-0.9 .. +5.2)
=============  ======================  ====================================

The whole gap is in data-path cell delays, that is, in load capacitance. Wire (RC) delays
differ by less than 0.1 ps per path. The clock tree is about 3.5 ps later at sign-off on both
launch and capture, so the two shifts cancel.

RC ratios (sign-off / flow)
---------------------------
On the 229 nets of the 20 paths (median [p10 .. p90]):

* total C: 0.840 [0.709 .. 0.901]. Summed: 101.7 fF against 113.9 fF, a ratio of 0.893.
  Sign-off's coupling share is 42.6 %.
* total R (sum of resistors): 1.023 [1.015 .. 1.029].
* Elmore delay to the farthest pin: 0.63 [0.38 .. 0.94]. The values are fractions of a ps, so
  this has no timing weight.

Per layer, fitted over 59,326 signal nets (R² 0.98 for C and 1.00 for R). The path nets' wire
by layer is M2 23 %, M3 36 %, M4 16 %, M5 7 %, M6 16 %, M7 1 %.

=====  ==============  ==============  ======  ===============  ===============  ======
layer  C flow fF/um    C sign-off      ratio   R flow ohm/um    R sign-off       ratio
=====  ==============  ==============  ======  ===============  ===============  ======
M2     0.2047          0.1760          0.860   29.68            29.72            1.001
M3     0.1447          0.1331          0.920   31.26            31.28            1.001
M4     0.1657          0.1567          0.946   18.03            18.02            1.000
M5     0.1391          0.1284          0.923   18.99            18.99            1.000
M6     0.1544          0.1588          1.028   11.88            11.89            1.001
M7     0.1282          0.1361          1.062   12.50            12.52            1.001
=====  ==============  ==============  ======  ===============  ===============  ======

* Vias: the fitted ohms per via are 17.1 (V1 to V3) and 11.6 to 11.7 (V4, V5) in the flow.
  Sign-off's are 2 to 6 % higher: 17.6 to 17.8 and 12.2 to 12.3. Both use the same cut
  resistances (17.2, 11.8, 8.2, 6.3 ohm). Sign-off sets them on the cut layers before it
  extracts; the flow gets them from the platform's wire values through ``rc.tcl``. No
  timing weight.
* All signal nets: summed C ratio 0.918, summed R ratio 1.019.
* Corner: sign-off's SS, FF and TT SPEFs are byte-identical (one extraction at model 0 of the
  same rules file). Sign-off applies no corner-scaled RC, so the flow's single extraction for
  both corners matches it.
* Coupling: sign-off keeps couplings (threshold 0.1 fF) and the timer counts them as ground
  at factor 1. The flow's ``-for_timing`` extraction grounds them. Without ``-for_timing``,
  the flow's extraction lists couplings (26 % share) and has the same total C on every net.
  There is no difference in coupling treatment. Net for net, the flow's C fits
  1.08 × sign-off ground plus 1.02 × sign-off coupling. The excess is largest on nets with
  little coupling: 27 % at a coupling share under 0.2, 11 % above 0.6.

Diagnosis
---------
Both tools use the same rules file, the same rules model, the same via resistances and one
corner for all, so the gap does not come from the rules, the vias or the corner. It comes
from the extraction engines. The place-and-route tool's extractor reads 8 % more C than
sign-off's over the design. The excess is 14 % on M2 and 5 to 8 % on M3 to M5. On M6 and M7
it reads 3 to 6 % less. Resistance agrees to 0.1 % per layer.

The worst paths' nets are short and sit mostly on M2 and M3, and on them the flow reads about
11 % more C (16 % per net, median). This slows the data-path cells by 7.2 ps median, and that
is the whole gap. The lower upper-layer C makes the flow's clock tree about 3.5 ps early, but
launch and capture move together, so it cancels on these paths. The flow is therefore
pessimistic, by 6 to 8 ps on register-to-register paths. On the port path it is pessimistic
by only 1.7 ps, because its input budget follows the clock arrival.

Corrections tried
-----------------
* **Per-layer capacitance scale** (supported by the fit): a rules file with the capacitance
  columns (coupling and fringe) of each metal's tables scaled by the fitted ratio. The
  factors are M2 ×0.860, M3 ×0.920, M4 ×0.946, M5 ×0.923, M6 ×1.028, M7 ×1.062. Resistance
  is left as it is. ``flow/rc_compare.py --rules ... --write-rules FILE`` writes it.

  * Per-layer C then matches sign-off within 2 %.
  * The clock arrivals match to 0.6 to 0.8 ps.
  * The path gap falls from a median of 7.3 ps to 2.8 ps (range -0.9 to +5.2 ps).
  * The remaining 2.6 ps sits in data cells. The short path nets still read about 6 % high
    (median ratio 0.944), which a per-length scale does not reach.
  * The port path becomes 0.9 ps optimistic.
* **``-context_depth 1``** (not supported): the median gap is 2.9 ps, but M6 and M7 become
  5 to 9 % low and the clock tree about 6.6 ps early. The port path becomes 3.2 ps
  optimistic.
* Ruled out by the comparison: any change to R, vias, per-corner extraction or coupling
  treatment. The older extraction engine versions move C by 2 % at most.

Recommendation for the derivative's flow
----------------------------------------
Apply no RC correction by default. The flow's extraction errs on the safe side: it is 6 to
8 ps pessimistic on register-to-register paths and 1.7 ps on the worst port path. A
derivative closed to 0 ps in the flow can be expected to keep at least about 1.7 ps at
sign-off. Expect about 6 to 7 ps more on its reg-to-reg paths.

If the derivative needs that margin back, use the per-layer capacitance scale and keep a
1 ps setup guard against the port path's residual optimism. The scale is applied by pointing
the flow's ``extract_parasitics -for_timing -ext_model_file`` at the scaled rules, with the
factors above. This recovers about 4.5 ps median and leaves the flow 1.7 to 5.2 ps
pessimistic on reg-to-reg paths.

Do not use ``-context_depth`` as a correction, and do not apply corner or coupling factors.

Confidence:

* High that capacitance is the cause and that R, vias, corner and coupling treatment are not.
  This holds across 59,326 nets and all 20 paths.
* Medium on the size of the scaled-rules benefit for a derivative. The factors are fitted on
  this layout only, and port paths respond differently.

Not checked
-----------
* Hold at FF, and the FF or TT corners with the flow's extraction.
* The frozen base before the ECO round (``7_route``), and the 1111 ps and 1052 ps revisions.
  Sign-off has a SPEF for the shared-round layout only.
* The speed grade's rounds at 1052 ps, where the 12 ps and 3 ps were read (their worst paths
  are all-SLVT allocator paths). This run measured the 870 MHz base only.
* Why sign-off's own timer reads 5.4 ps more slack on the two ``count_q[0]`` endpoints.
  Sign-off reads further libraries (RVT and its own sequential views), which may explain it.
* Clock nets and non-default-rule nets in the per-layer fit, which leaves them out. Their
  effect shows in the clock-arrival rows only.
* Per-node (per-segment) placement of C within nets. The SPEF nodes carry no coordinates, so
  layers come from the fit and not from the nodes.
* The scaled rules on the other paths of the design, beyond the worst 20.
