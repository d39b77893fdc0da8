Hold correlation of the ECO stage with sign-off
===============================================

The ECO stage repairs hold on the routed layout's extracted parasitics with both corners and both modes in one session, and in release 1.1 it aims at 7 ps over the SDC's 8 ps of hold uncertainty.
That aim was set from one end, at which sign-off read 5.2 ps less than the flow.
This record compares the stage's timing at every hold end with sign-off's on two layouts of release 1.1's routing and two of release 1.2's, each corner timed alone, finds the cause of the difference and derives the aim from what remains once the cause is removed.

Layouts
-------

Release 1.1 and record 2 come from the same routed stage (``11_route``, identical DEF and SPEF) and differ only in their ECO.
Two ECO runs on one routed layout are therefore compared, not two routings.
The two attempts of release 1.2 share a second routing and have a section of their own below.

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - ECO
     - Sign-off hold at FF, SS (ps)
   * - release 1.1
     - f6ae9ab's flow (built from ed55506, same flow files)
     - aim 7 ps, 1,524 hold cells, port ends under 14 ps listed at each corner alone (241 cells)
     - +4.3, +10.1
   * - record 2
     - e4bdc11 (views 95cfecc)
     - aim 4.5 ps, 720 hold cells, no port lists
     - -0.7, -6.6

Method
------

``flow/hold_ends.tcl`` loads the ECO's DEF with one corner's Liberty, as ``flow/settings.tcl`` builds it, reads a SPEF, then the mode's SDC with the tree built, and writes every hold end with its slack and start.
The SPEF is read before the SDC, as in sign-off, because the port budgets take their reference register from the arrivals that the SDC sees.
``scripts/hold_correlation.py`` joins the list with sign-off's ``sta.tsv`` of the same mode and corner and tabulates flow minus sign-off by kind of end, over the ends at which sign-off reads less than 20 ps, which is within about 10 ps of the present aim over the uncertainty::

   HOLD_CORNER=fast SDC_FILE=constraints/func.sdc HOLD_ENDS=rel11_func_FF.tsv FLOW_DIR=... openroad -no_init -exit flow/hold_ends.tcl
   python3 scripts/hold_correlation.py --def 12_eco.def rel11_func_FF,rel11_func_FF.tsv,.../timing/func/FF/sta.tsv ...

Every end of both lists was matched (47,017 in ``func`` and 45,164 in ``shift``).
A positive difference means that the flow is optimistic.

The tables below use the layout tool's own timer, which is the ECO's.
In ``func`` OpenROAD's timer gives the same worst figures within 0.15 ps, although single ends differ by -6.8 to +0.8 ps between the two timers (see the timer below).
It cannot time ``shift``: with ``scan_en`` at 1 it disables the unconditional CLK to GCLK arc of the kit's ICG cells and keeps only the conditional falling one, so the clock pins of the 20,584 registers behind a clock gate lose their rising edge and only 268 hold ends remain.
``flow/hold_ends.tcl`` stops with an error in that case, and was seen to do so on this input.

The register, SRAM and scan rows of ``shift`` equal those of ``func``, because the hold checks at these ends are the same arcs on the same trees.

Before and after the fix
------------------------

Before is the ECO's own extraction (``12_eco.spef``).
After is OpenROAD's extraction of the same DEF with the platform's via resistances, which gives sign-off's parasitics net for net (no net differs in resistance or capacitance).
Differences are in ps.

.. list-table:: Release 1.1 layout, flow minus sign-off, ends under 20 ps at sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - End
     - Ends
     - Mean before
     - Worst before
     - Mean after
     - Worst after
   * - func
     - FF
     - register D
     - 2,975
     - -0.07
     - 7.11
     - -0.02
     - 0.14
   * - func
     - FF
     - SRAM input
     - 348
     - 1.90
     - 4.19
     - 0.03
     - 0.79
   * - func
     - FF
     - scan SI
     - 17,519
     - 0.31
     - 6.46
     - 0.00
     - 0.11
   * - func
     - SS
     - register D
     - 8
     - 0.54
     - 1.00
     - -0.10
     - -0.10
   * - func
     - SS
     - scan SI
     - 55
     - 0.53
     - 6.48
     - -0.01
     - 0.08
   * - shift
     - FF
     - register D
     - 2,975
     - -0.07
     - 7.11
     - -0.02
     - 0.14
   * - shift
     - FF
     - SRAM input
     - 348
     - 1.90
     - 4.19
     - 0.03
     - 0.79
   * - shift
     - FF
     - scan SI
     - 17,519
     - 0.31
     - 6.46
     - 0.00
     - 0.11
   * - shift
     - SS
     - register D
     - 8
     - 0.54
     - 1.00
     - -0.10
     - -0.10
   * - shift
     - SS
     - scan SI
     - 55
     - 0.53
     - 6.48
     - -0.01
     - 0.08

.. list-table:: Record 2 layout, flow minus sign-off, ends under 20 ps at sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - End
     - Ends
     - Mean before
     - Worst before
     - Mean after
     - Worst after
   * - func
     - FF
     - register D
     - 2,986
     - -0.08
     - 7.09
     - -0.02
     - 0.14
   * - func
     - FF
     - SRAM input
     - 401
     - 1.85
     - 4.12
     - 0.01
     - 0.79
   * - func
     - FF
     - scan SI
     - 17,559
     - 0.30
     - 6.31
     - 0.00
     - 0.11
   * - func
     - SS
     - register D
     - 17
     - 0.41
     - 8.42
     - -0.08
     - 0.03
   * - func
     - SS
     - scan SI
     - 165
     - 0.64
     - 6.53
     - 0.00
     - 0.11
   * - shift
     - FF
     - register D
     - 2,986
     - -0.08
     - 7.09
     - -0.02
     - 0.14
   * - shift
     - FF
     - SRAM input
     - 401
     - 1.86
     - 4.12
     - 0.02
     - 0.79
   * - shift
     - FF
     - scan SI
     - 17,559
     - 0.30
     - 6.31
     - 0.00
     - 0.11
   * - shift
     - SS
     - register D
     - 17
     - 0.41
     - 8.42
     - -0.08
     - 0.03
   * - shift
     - SS
     - scan SI
     - 165
     - 0.64
     - 6.53
     - 0.00
     - 0.11

No SRAM input is under 20 ps at SS.
The worst ends before the fix are the same on both layouts::

   kind        difference   flow  sign-off  end, from
   register D        7.11  16.29      9.18  u_rd_issue.cur_line[32]$_DFFE_PP_/D, from u_xlat.chunk[106]$_DFFE_PP_/QN (func FF)
   SRAM input        4.19  13.95      9.75  u_held.u_held_data_lo.g_64x256.u_macro/wd_in[125], from u_held.merge_data[125]$_DFFE_PP_/QN (func FF)
   scan SI           6.46  25.59     19.13  u_align.carry_data[498]$_DFFE_PP_/SI, from u_held.priority_data[469]$_DFFE_PP_/QN (func FF)
   register D        8.42  27.74     19.32  u_rd_issue.cur_line[21]$_DFFE_PP_/D, from u_xlat.chunk[95]$_DFFE_PP_/QN (func SS, record 2)

The end that failed hold at FF in record 2 (``u_rd_issue.cur_line[21]``, -0.68 ps at sign-off) read +5.2 ps in the ECO's timing and -0.78 ps after the fix.
Over the ends under 12 ps at sign-off, which are within 10 ps of the new aim, the worst difference after the fix is 0.14 ps on both layouts.

Cause
-----

With sign-off's own parasitics, ``flow/hold_ends.tcl`` under OpenROAD reproduces sign-off's slack at every end of both layouts to 0.00 ps, input ports included, so the timer set-up, the Liberty, the loads and the slews are not the cause.
The difference lies in the parasitics.
Each candidate was tested on the release 1.1 layout, ``func`` at FF, by changing one thing.

.. list-table:: Worst difference at FF (ps) by what was changed
   :header-rows: 1

   * - Parasitics and timing
     - Register D
     - SRAM input
     - Scan SI
   * - the ECO's extraction, one corner alone
     - 7.11
     - 4.19
     - 6.46
   * - the ECO's extraction, both corners and modes in one session, as in the ECO
     - 7.11
     - 4.19
     - 6.46
   * - the layout tool's extraction without via resistances
     - 4.99
     - 4.92
     - 5.90
   * - OpenROAD's extraction without via resistances
     - 3.83
     - 1.63
     - 5.22
   * - OpenROAD's extraction with the platform's via resistances (sign-off's)
     - 0.14
     - 0.79
     - 0.11

* Via resistance. The technology LEF has none, and sign-off sets the cut layers' resistance before it extracts. The ECO's extraction already has them: ``load_wire_rc`` sources the platform's ``setRC.tcl``, whose via values the layout tool's extraction takes, and a fresh extraction with the cut layers set gives the same SPEF. Without them OpenROAD's extraction loses 44% of the total resistance, and the layout tool guesses values from the cut sizes (29% more resistance). Via resistance is not the cause on these layouts.
* The extractor. The layout tool's extraction of the same rules reads 7.7% more capacitance in all (174.3 against 161.8 pF) and 1.7% less resistance. Net by net the capacitance ratio runs from 1.00 to 1.17 (5th to 95th percentile, median 1.09 on signal nets and 1.10 on clock nets), and it splits the capacitance differently between ground and coupling (63.6 against 89.9 pF to ground). Data paths come out slower in the flow, which reads hold optimistically, and trees of different gates shift against each other. At the worst end the capture clock arrives 4.1 ps later at sign-off (2.5 ps of it at one buffer of the read root's tree) and the data 3.1 ps earlier. None of the layout tool's older extraction engines comes closer (7.2% to 7.8% more capacitance). This is the cause.
* One corner against both. Loading both corners in one session, as the ECO does, changes nothing at register, SRAM and scan ends. It moves only the input port ends (below).
* The timer. On sign-off's parasitics the layout tool's timer reads at most 0.14 ps above sign-off at registers, 0.11 ps at scan inputs and 0.79 ps at the SRAM inputs of ``u_desc_cache``, where its delay on the 25 fF net of the macro's clock buffer is 0.7 ps shorter. It reads 1.5 to 6.8 ps below sign-off at 31 ends (18 of them at ``u_wr_issue.w_data_q``, two at checkpoint read addresses), which costs only cells.

Fix
---

The flow takes its parasitics after routing from OpenROAD's extractor with the platform's via resistances, as sign-off and the hand-off views do.
``flow/extract_spef.tcl``, which ``flow/route.tcl`` and ``flow/eco.tcl`` source, holds a procedure that runs ``flow/handoff_extract.tcl`` under OpenROAD on a DEF.
The route stage calls it for ``11_route.spef``, on which the ECO repairs and the port lists are made, and the ECO stage calls it for ``12_eco.spef``.
Both stages then time sign-off's parasitics with the layout tool's timer.
Estimates of the nets that the ECO adds still follow the layout tool's extraction rules, and the final extraction shows what they left.
The ECO's aim then falls to 2 ps, and the input port lists change as given below.

Aim
---

After the fix the worst difference over register, SRAM and scan ends under 20 ps at sign-off is 0.79 ps on the layouts of release 1.1's routing and 0.80 ps on those of release 1.2, at either corner timed alone and in either mode.
On all four it lies at the SRAM inputs of ``u_desc_cache``, where the timer reads the macro's clock buffer net short (see the timer above).
The aim is that difference plus at least 1 ps, and never below 2 ps::

   aim = max(2 ps, 0.80 ps + 1 ps) = 2 ps over the 8 ps uncertainty

The 2 ps aim therefore holds on the layouts of release 1.2.

The ECO's repair can also fall short of its aim in its own final timing, by 1.1 ps on the release 1.1 layout (5.9 ps against 7 ps) and by 0.2 ps on record 2.
In the trial below it reached its aim of 2 ps, and sign-off's method read 1.97 ps there.
On attempt 1 of release 1.2 it stopped at 4.2 ps against 7 ps, and on attempt 2 at 1.99 ps against 2 ps, where sign-off read 1.84 ps.

Input port ends
---------------

The port budgets count from a register at the mean clock arrival, and the ECO's session with both corners loaded picks that register later than sign-off does, one corner at a time.
At port ends the ECO's session reads far more hold than sign-off whatever the parasitics:

.. list-table:: Input port ends under 20 ps at sign-off, flow minus sign-off, worst (ps)
   :header-rows: 1

   * - Layout
     - Mode
     - Corner
     - Ends
     - One corner, before
     - One corner, after
     - Both corners, before
     - Both corners, after
   * - release 1.1
     - func
     - FF
     - 691
     - 6.14
     - 0.95
     - 16.94
     - 13.09
   * - release 1.1
     - func
     - SS
     - 11
     - 7.56
     - -1.14
     - 24.34
     - 18.98
   * - release 1.1
     - shift
     - FF
     - 9
     - 2.56
     - 0.92
     - 13.35
     - 13.07
   * - release 1.1
     - shift
     - SS
     - 4
     - 2.88
     - -1.07
     - 19.66
     - 19.04
   * - record 2
     - func
     - FF
     - 739
     - 7.15
     - 0.25
     - 16.67
     - 13.06
   * - record 2
     - func
     - SS
     - 94
     - 7.96
     - -0.19
     - 25.24
     - 19.93
   * - record 2
     - shift
     - FF
     - 9
     - 3.79
     - 0.22
     - 13.32
     - 13.04
   * - record 2
     - shift
     - SS
     - 5
     - 3.29
     - -0.16
     - 20.57
     - 19.96

Under OpenROAD one corner alone reads 0.00 ps from sign-off after the fix.
Port ends therefore keep their own lists, made on the routed layout with each mode and corner timed alone.
Three things in the present lists must change:

* ``flow/port_hold_ends.tcl`` reads the SDC before the SPEF, so the reference register is chosen without parasitics. On the routed layout with OpenROAD's extraction that puts the FF list up to 2.8 ps above the list read in sign-off's order, and the SS list up to 5.3 ps below it.
* The lists cover ``func`` only and leave out every ``scan_`` port. In ``shift`` the link from ``scan_in[6]`` to ``u_wr_issue.run_count[122]/SI`` reads -13.1 ps at SS alone on the routed layout, and about 19 ps more in a session with both corners. Release 1.1's ECO lifted it only because its 7 ps aim lay above what the session read. With an aim of 2 ps it stayed at -12.2 ps in a trial ECO. The shift lists need the layout tool's timer, since OpenROAD loses the gated clocks there.
* The margin. On four ECOs of the routed layout (both layouts and two trials) a port end without a cell moved down by at most 1.25 ps between the routed layout and the final one, and the layout tool's timer, which makes the shift lists, reads port ends up to 0.95 ps above sign-off. The port aim is 1.25 + 0.95 + 1 ps, rounded up to 4 ps. A listed end gained 9 to 26 ps at FF and 18 to 50 ps at SS from its delay cell.

Trial of the fix
----------------

The ECO with the proposed change (aim 2 ps, port lists at 4 ps in both modes and corners, OpenROAD's parasitics) was run on the release 1.1 routed stage, whose SPEF was taken from OpenROAD's extraction of ``11_route.def`` since the route stage was not run again.
It took 104 s and ended with 0 router violations::

   eco: 159 input port ends under 4 ps of hold
   eco: 158 input port ends delayed, 1 left to hold repair for their setup
   [INFO RSZ-0046] Found 370 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 273 hold buffers.
   fast: worst setup slack 151.3, worst hold slack 2.0
   shift_fast: worst setup slack 672.7, worst hold slack 2.0

.. list-table:: Trial against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Trial
   * - hold cells (port, SRAM, scan, register)
     - 5,314 (447, 791, 3,386, 690)
     - 3,980 (440, 713, 2,350, 477)
   * - hold at FF, func and shift, sign-off's method (ps)
     - +4.3, +4.3 (sign-off)
     - +1.97, +1.97
   * - hold at SS, func and shift, sign-off's method (ps)
     - +10.1, +10.1 (sign-off)
     - +4.5, +4.5
   * - worst input port end, func FF and SS (ps)
     - +7.5, +16.9 (sign-off)
     - +3.0, +4.5

Sign-off's method here is OpenROAD's extraction with via resistances and ``flow/hold_ends.tcl`` under OpenROAD for ``func``, which matched sign-off to 0.00 ps on both layouts, and under the layout tool for ``shift``.
In ``func`` the ECO's session read register, SRAM and scan ends on the trial at most 0.79 ps above that, and port ends 12.5 ps (FF) and 19.8 ps (SS) above it.

Release 1.2 layouts
-------------------

Release 1.2 stitches the scan chains inside the tree stage, so its layouts have a routing of their own.
Both attempts share it: the route stage of attempt 2 ran again with the new extraction and wrote the same ``11_route.def`` byte for byte.
They differ in the parasitics that the ECO repaired on and in the ECO itself, so the record now rests on two routings with two ECOs each.

.. list-table::
   :header-rows: 1

   * - Layout
     - ECO
     - Hold cells of the final netlist (port, SRAM, scan, register)
     - Sign-off hold at FF, SS (ps)
   * - attempt 1 of release 1.2 (commit 514de01's flow)
     - aim 7 ps on the layout tool's extraction, 258 hold cells, port ends under 14 ps listed at each corner alone (235 cells)
     - 1,952 (444, 817, 84, 607)
     - +2.2, +15.0
   * - attempt 2 of release 1.2 (commit 4b0733b's flow)
     - aim 2 ps on OpenROAD's extraction, 53 hold cells, port ends under 4 ps listed for each mode and corner (55 cells)
     - 1,567 (443, 720, 14, 390)
     - +1.8, +4.8

The method is the one above, with the layout tool's timer in both modes and one corner loaded.
On attempt 1, before is its ``12_eco.spef`` and after is ``flow/handoff_extract.tcl`` run on its ``12_eco.def``.
The ``12_eco.spef`` of attempt 2 is already OpenROAD's extraction, so it has only the after columns.
Both after files equal sign-off's ``FF.spef`` byte for byte below the date in the header.
Every end of both lists was matched (47,146 in ``func`` and 45,293 in ``shift``).

.. list-table:: Attempt 1 of release 1.2, flow minus sign-off, ends under 20 ps at sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - End
     - Ends
     - Mean before
     - Worst before
     - Mean after
     - Worst after
   * - func
     - FF
     - register D
     - 2,294
     - 0.28
     - 6.93
     - -0.10
     - 0.10
   * - func
     - FF
     - SRAM input
     - 313
     - 1.82
     - 3.76
     - -0.08
     - 0.80
   * - func
     - FF
     - scan SI
     - 15,151
     - 0.27
     - 3.94
     - 0.00
     - 0.07
   * - func
     - FF
     - input port
     - 509
     - 2.37
     - 6.72
     - 0.48
     - 0.62
   * - func
     - SS
     - register D
     - 5
     - 0.04
     - 0.57
     - -0.09
     - -0.08
   * - func
     - SS
     - scan SI
     - 3
     - 0.32
     - 0.62
     - 0.01
     - 0.03
   * - func
     - SS
     - input port
     - 2
     - 1.93
     - 2.19
     - 0.67
     - 0.69
   * - shift
     - FF
     - register D
     - 2,294
     - 0.33
     - 6.93
     - -0.05
     - 0.10
   * - shift
     - FF
     - SRAM input
     - 313
     - 1.82
     - 3.76
     - -0.08
     - 0.80
   * - shift
     - FF
     - scan SI
     - 15,150
     - 0.27
     - 3.94
     - 0.00
     - 0.07
   * - shift
     - FF
     - input port
     - 7
     - -0.06
     - 3.62
     - 0.56
     - 0.68
   * - shift
     - SS
     - register D
     - 5
     - 0.04
     - 0.57
     - -0.09
     - -0.08
   * - shift
     - SS
     - scan SI
     - 3
     - 0.32
     - 0.62
     - 0.01
     - 0.03
   * - shift
     - SS
     - input port
     - 3
     - 2.62
     - 3.53
     - -0.16
     - -0.11

.. list-table:: Attempt 2 of release 1.2, flow minus sign-off, ends under 20 ps at sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - End
     - Ends
     - Mean after
     - Worst after
   * - func
     - FF
     - register D
     - 2,304
     - -0.10
     - 0.10
   * - func
     - FF
     - SRAM input
     - 411
     - -0.16
     - 0.80
   * - func
     - FF
     - scan SI
     - 15,154
     - 0.00
     - 0.07
   * - func
     - FF
     - input port
     - 623
     - 0.02
     - 0.12
   * - func
     - SS
     - register D
     - 11
     - 0.01
     - 0.08
   * - func
     - SS
     - scan SI
     - 14
     - -0.01
     - 0.04
   * - func
     - SS
     - input port
     - 24
     - -0.67
     - -0.56
   * - shift
     - FF
     - register D
     - 2,304
     - -0.05
     - 0.10
   * - shift
     - FF
     - SRAM input
     - 411
     - -0.14
     - 0.80
   * - shift
     - FF
     - scan SI
     - 15,153
     - 0.00
     - 0.07
   * - shift
     - FF
     - input port
     - 7
     - -0.34
     - -0.03
   * - shift
     - SS
     - register D
     - 11
     - 0.01
     - 0.08
   * - shift
     - SS
     - scan SI
     - 14
     - -0.01
     - 0.04
   * - shift
     - SS
     - input port
     - 2
     - -0.28
     - -0.28

Input port ends here are timed one corner alone, as their lists are made.
No SRAM input is under 20 ps at SS.
Before the fix the worst register end of attempt 1 lies again on the path from the translation port's chunk register into read issue::

   kind        difference   flow  sign-off  end, from
   register D        6.93  19.65     12.71  u_rd_issue.cur_line[30]$_DFFE_PP_/D, from u_xlat.chunk[104]$_DFFE_PP_/QN (func FF)
   SRAM input        3.76  22.33     18.58  u_held.u_held_data_lo.g_64x256.u_macro/wd_in[170], from u_held.merge_data[170]$_DFFE_PP_/QN (func FF)
   scan SI           3.94  14.35     10.41  u_rd_issue.skid_len[1]$_DFFE_PP_/SI, from u_held.entry_addr[574]$_DFFE_PP_/QN (func FF)

After the fix the worst is 0.10 ps at register ends (``u_held.queue_data[1829]`` from ``u_align.out_line[361]``), 0.80 ps at the SRAM inputs of ``u_desc_cache`` and 0.07 ps at scan ends, the same on both attempts.
Over the ends under 12 ps at sign-off it is 0.16 ps on both.
In ``func`` the layout tool's timer reads the aligner's ``u_align.pend`` ends 2.7 to 3.5 ps below sign-off, and on attempt 2 the read enables of ``u_ckpt_dptr`` and ``u_ckpt_poff`` 5.1 and 1.8 ps below.
In ``shift`` it reads these ends as sign-off does.
The register and SRAM rows of the two modes therefore differ in their means by up to 0.05 ps, while their worst figures are equal.
The ends at which that timer reads 1.5 to 6.6 ps below sign-off number 76 on attempt 1 and 87 on attempt 2, most of them at ``u_align.pend``, ``u_wr_issue.w_data_q``, ``u_align.out_line`` and the write data of ``u_desc_cache``.

The ECO of attempt 2 ended at 1.99 ps in its own final timing, against its aim of 2 ps, and sign-off read that end 0.15 ps lower:

.. list-table:: Attempt 2, worst hold by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - ECO report, after the ECO, extracted
     - One corner alone, layout tool
     - Sign-off
     - Sign-off's worst end
   * - func
     - FF
     - 2.0
     - 1.99
     - 1.84
     - ``u_held.u_held_data_lo.g_64x256.u_macro/wd_in[151]``, SRAM input
   * - func
     - SS
     - 10.5
     - 4.13
     - 4.84
     - ``u_stage.r_data[39]`` from ``axi_rdata[39]``, input port
   * - shift
     - FF
     - 2.0
     - 1.99
     - 1.84
     - ``u_held.u_held_data_lo.g_64x256.u_macro/wd_in[151]``, SRAM input
   * - shift
     - SS
     - 12.9
     - 10.47
     - 10.76
     - ``u_stream_table.stop_offset[77]/SI`` from ``scan_in[12]``, input port

At FF the ECO's worst end is also sign-off's, and hold is met there with 1.84 ps over the uncertainty.
At SS sign-off's worst is an input port end in both modes, 5.7 ps (``func``) and 2.1 ps (``shift``) under the ECO's figure, because the ECO's session with both corners loaded reads port ends high (see input port ends above).
The port lists, timed one corner alone, read those two ends 0.7 and 0.3 ps below sign-off.
Sign-off's worst port end at FF is 3.94 ps in ``func`` (``u_stage.r_data[503]`` from ``axi_rdata[503]``), 0.06 ps under the port aim of 4 ps.
The ECO does not time TT, where sign-off reads +5.3 ps in both modes (``u_csr.u_fabric.scratch[3]/SI``).

Not checked
-----------

* Sign-off was not run on the trial layout. The route stage with the new extraction first ran in attempt 2 of release 1.2.
* The TT corner was not compared.
* The correlation rests on two routings with two ECOs each, and the trial is a fifth ECO.
* On the release 1.2 layouts only the layout tool's timer was run, and OpenROAD's timer was not compared with sign-off there.
* The ends at which the layout tool's timer is pessimistic by 1.5 to 6.8 ps (31 on release 1.1, 76 and 87 on the attempts of release 1.2) were not traced further.

Run times: ``flow/hold_ends.tcl`` took 87 to 155 s under OpenROAD for one mode at one corner with two runs side by side, and 4 to 7 s under the layout tool. ``scripts/hold_correlation.py`` took 1.2 s for one mode and corner and 3.8 s for eight. OpenROAD's extraction of the ECO's DEF took 53 to 64 s. On the release 1.2 layouts the layout tool took 5 to 8 s for one mode at one corner with two runs side by side, and the extraction of attempt 1's DEF took 55 s.
