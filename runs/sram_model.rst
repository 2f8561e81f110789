SRAM corner model: release 1.0's layouts timed again
=====================================================

Release 1.0 timed every SRAM arc with its typical figure and a flat 10% either
way. The kit's own cells move far more between corners, so we replaced that
derate by a factor per corner (the plan's section "SRAM timing by corner")
and timed both release 1.0 layouts again before changing anything. The
factors came from ``make sram-factors`` on the frozen base layout
(f205536a), whose SRAM pins showed 20.4 ps of clock slew, 9.6 fF on the read
data and 50.3 ps of input slew at TT::

    figure                              TT        SS        FF     SS/TT     FF/TT
    SDFHx1_ASAP7_75t_L CLK to QN     76.23    109.90     56.12     1.442     0.736
    SDFHx1_ASAP7_75t_L D setup       20.47     31.40     14.83     1.534     0.725
    BUFx4_ASAP7_75t_L A to Y         39.81     52.57     31.34     1.321     0.787

    factors, 5% OCV included   late delay  early delay  setup check
    SS                               1.514        0.900        1.610
    FF                               1.100        0.699        1.100
    TT                               1.100        0.900        1.100

A first version put each corner's own factor on both sides (1.370 early at
SS, 0.827 late at FF). Sign-off's ``sdc`` check failed it in both modes,
because it holds a typical-only view to at least 10% either way at every
corner::

    fail derate/func: fakeram7_128x64 -early -cell_delay, ...: the derate helps, by 37%; ...
        fakeram_256x64 -late -cell_delay, fakeram_256x64 -late -cell_check, ...: the derate helps, by 17.3%

Each corner's factor now goes on the side that its checks use, and the other
side keeps the 10%. ``signoff run --only sdc`` then passed (23 of 23 items).

The new figures reach the arcs
------------------------------

The lines below are from the timer's reports on sign-off's own extraction of
the frozen base (``eco/sram_paths.tcl``, func mode), without and with the
model. A bank read at SS, with its clock-to-output scaled from 239.80 ps
(1.10) to 330.05 ps (1.514)::

    before  13.55   12.77  239.80  508.71 ^ u_ladder.u_bank_g3_ask.u_macro/rd_out[34] (fakeram_256x64)
    after   13.55   12.77  330.05  598.96 ^ u_ladder.u_bank_g3_ask.u_macro/rd_out[34] (fakeram_256x64)

A bank address at SS, with the setup time scaled from 55.0 ps to 80.5 ps::

    before                  -55.00 1322.26   library setup time
    after                   -80.50 1296.76   library setup time

A bank read's hold at FF, with the clock-to-output scaled from 196.20 ps
(0.90) to 152.38 ps (0.699) and the hold time of the flop at its end
unchanged::

    before   4.00    8.56  196.20  332.91 v u_ladder.u_bank_g1_ask.u_macro/rd_out[44] (fakeram_256x64)
    after    4.00    8.56  152.38  289.10 v u_ladder.u_bank_g1_ask.u_macro/rd_out[44] (fakeram_256x64)
    (both)                   6.50  171.30   library hold time

The SRAM hold time at FF stays 50.00 ps, and each path keeps the clock's
34.5 ps of setup and 8 ps of hold uncertainty, since the model sets no pin
uncertainty.

What moved, by class
--------------------

Worst slack of each class at the base's 1149 ps, on sign-off's extraction,
before and after. Setup is at SS and hold at FF. Reads leave through the
macro outputs, inputs are address, write data and enables.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - Bank reads (to the channel registers, then the crossbar)
     - +810.2 ps
     - +720.0 ps
     - +163.1 ps
     - +119.3 ps
   * - Trigger table reads (to the pending vector)
     - +175.3 ps
     - +85.1 ps
     - +219.8 ps
     - +175.9 ps
   * - Definition table reads
     - +225.7 ps
     - +135.4 ps
     - +185.6 ps
     - +141.8 ps
   * - Book bank reads (snapshot and read-back)
     - +427.5 ps
     - +337.2 ps
     - +181.6 ps
     - +137.8 ps
   * - Bank inputs
     - +293.6 ps
     - +268.1 ps
     - +15.2 ps
     - +15.2 ps
   * - Trigger table inputs
     - +345.5 ps
     - +320.0 ps
     - +4.97 ps
     - +4.97 ps
   * - Definition table inputs (address from the trigger table's read)
     - +223.4 ps
     - +107.6 ps
     - +19.9 ps
     - +19.9 ps
   * - Book bank inputs
     - +184.5 ps
     - +159.0 ps
     - +13.9 ps
     - +13.9 ps

The worst path of each class at SS with the model::

    bank_read            512 pins, worst   719.99 ps  u_ladder.u_bank_g3_ask.u_macro/rd_out[34] -> u_ladder.g_output[7].held[34]$_DFF_P_/D
    trigger_read          64 pins, worst    85.07 ps  u_ingress.u_trigger.u_macro/rd_out[52] -> u_scheduler.pending[30]$_DFF_P_/D
    definition_read      256 pins, worst   135.44 ps  u_def.u_definitions.u_macro/rd_out[37] -> u_fetch.held_address[22]$_DFF_P_/D
    book_read            128 pins, worst   337.23 ps  u_book.u_bank_ask.u_macro/rd_out[62] -> u_cfg.read_result[62]$_DFFE_PP_/D
    bank_input           592 pins, worst   268.13 ps  u_def.definition_valid$_DFF_P_/QN -> u_ladder.u_bank_g2_bid.u_macro/addr_in[5]
    trigger_input         73 pins, worst   319.99 ps  u_cfg.state[3]$_DFFE_PP_/QN -> u_ingress.u_trigger.u_macro/wd_in[49]
    definition_input     264 pins, worst   107.60 ps  u_ingress.u_trigger.u_macro/rd_out[58] -> u_def.u_definitions.u_macro/addr_in[0]
    book_input           148 pins, worst   158.95 ps  u_quote.book_ptr[2]$_DFFE_PP_/QN -> u_book.u_bank_bid.u_macro/wd_in[44]

Every read lost 90 ps at SS and 44 ps of hold margin at FF, and every input
25.5 ps of setup. The definition table's address comes straight from the
trigger table's read data, so it lost both (115.8 ps). No SRAM path came near
failing, because every SRAM output is registered before it goes further.
The flow's own extraction moved every class by the same amounts, and put the
trigger table's address hold at +7.91 ps against sign-off's +4.97 ps.

The 900 MHz revision of release 1.0 (round 1 on the frozen base) lost the
same amounts at 1111 ps in the flow's timing, its tightest SRAM path being
the trigger table read at +41.4 ps (+131.6 ps before).

Sign-off's verdict on the release 1.0 layouts with the model
------------------------------------------------------------

``signoff run --only timing`` on the frozen base read setup +39.28 ps and
hold +4.40 ps at 1149 ps, the figures of release 1.0: neither worst path
touches an SRAM arc that the model scales. The worst hold endpoint is an
SRAM input, whose typical hold time the model keeps. The same run on release
1.0's 900 MHz layout read setup +15.65 ps at 1111 ps and hold +4.40 ps, again
release 1.0's figures, and passed all eight timing checks, ``sdc`` included::

    figures: period_ns=1.111 setup_slack_ns=0.015645 hold_slack_ns=0.004398 timed_endpoints=47404 ...
    SIGNOFF PARTIAL seamount-eco (not signed off): 8 passed; not run: ...

So the model changed no verdict of release 1.0, and its SRAM paths were
simply read with more margin than they have.

Not covered
-----------

The model scales typical views, so every SRAM figure is still an estimate.
The kit's cells stand in for the SRAM's own corner behaviour, which no view
of this kit gives.
