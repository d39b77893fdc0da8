Scan attempt 3: trees balanced at the SRAMs and at small launching gates
==========================================================================

After attempt 2 the hold cells left on the final layout are at input ports (443), SRAM inputs (720) and register paths (390), and only 14 on scan links.
The run record "Register and SRAM hold ends of release 1.1" found every one of the twenty worst register ends to be skew between the trees of two gates (22 to 35 ps of skew, most of it the derates on about 170 ps of unshared tree), and every one of the twenty worst SRAM ends to be a macro clock that arrives with or after the flops that drive it, since the SRAM's own buffer sits at the leaf level of its gate's tree and takes 26 to 38 ps at FF, against 50 ps of hold that the macros ask at every input.
This attempt changes the tree stage, before the chain order and any repair, in two ways:

* the buffer of each SRAM whose inputs miss hold at FF is fed from one buffer level higher in its gate's tree, which brings its clock pin 15 to 20 ps earlier at FF, unless that leaves more than 30 ps of setup for the repair to mend (the staging macros stay, since one of them shares a branch with the R capture registers);
* an inferred gate of 16 flip-flops or fewer whose flip-flops launch a hold miss gets a ``BUFx4`` in its clock path (about 14 ps at FF), where the data inputs of those flip-flops keep 16 ps of hold and their paths 32 ps of setup.

The change was built in a separate worktree from commit 7aeb6a5 with the tree stage patched by ``runs/scan-12-3-tree.diff`` (``git apply`` on ``flow/cts.tcl``), from an empty build folder, and judged by ``signoff run --only timing`` (run ``att7-a``).
It is not released: release 1.2 is the layout of attempt 2, whose whole sign-off run had started when this layout was judged.

Results
-------

The tree stage moved the buffers of 7 macros (the three checkpoint regfiles, the descriptor cache, the two held-line data macros and the held-line mask) and delayed 28 inferred gates.
The chain order then took 145 lockup latches (129 in attempt 2), with 67 links between leaves and 79 between gates under 6 ps after the restitch.

.. list-table:: Hold cells by kind of end (``make hold-cells``)
   :header-rows: 1

   * - Kind
     - Attempt 2, tree stage
     - Attempt 3, tree stage
     - Attempt 2, final
     - Attempt 3, final
   * - port input
     - 431
     - 467
     - 443
     - 473
   * - SRAM input
     - 576
     - 18
     - 720
     - 67
   * - scan input
     - 2
     - 6
     - 14
     - 22
   * - register to register
     - 240
     - 140
     - 390
     - 320
   * - no end
     - 0
     - 0
     - 0
     - 0
   * - total
     - 1,249
     - 631
     - 1,567
     - 882

.. list-table:: Final layout
   :header-rows: 1

   * - Figure
     - Attempt 2
     - Attempt 3
   * - cells
     - 76,311
     - 75,679
   * - lockup latches
     - 129
     - 145
   * - late skew at SS, tree stage
     - 36.6 ps
     - 47.0 ps
   * - routed wire
     - 930.4 mm
     - 927.5 mm

.. list-table:: Sign-off timing, worst slack (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func`` SS
     - +36.2
     - +3.9
   * - ``func`` TT
     - +111.2
     - +5.1
   * - ``func`` FF
     - +152.3
     - +2.1
   * - ``shift`` SS
     - +488.5
     - +6.1
   * - ``shift`` FF
     - +684.9
     - +2.1

.. list-table:: Standard-cell power at TT (mW, ``make power``), and other figures of the final layout
   :header-rows: 1

   * - Figure
     - Attempt 2
     - Attempt 3
   * - full load
     - 39.04
     - 39.07
   * - quarter load
     - 12.99, 33.3%
     - 12.99, 33.2%
   * - idle
     - 0.85, 2.2%
     - 0.85, 2.2%
   * - clock gating
     - 99.8%
     - 99.8%
   * - SLVT
     - 3.7%
     - 2.4%
   * - scan wire, pin to pin between scan cells
     - 58.8 mm
     - 58.7 mm
   * - worst link hold at ``shift`` FF (``make scan-report``)
     - 7.1 ps (attempt 1)
     - 2.1 ps

Every check of sign-off's timing group passed in ``att7-a``: ``slack``, ``parasitics``, ``electrical``, ``corners``, ``clocks`` (16 of 16, port skew 11.7 ps against 47.2 ps at SS, worst clock-pin slew 40.3 ps at a lockup latch), ``sdc``, ``constrained`` and ``exceptions``.
Power, gating, the Vt mix and the chain report are the project's own checks.
Power is that of attempt 2 within 0.03 mW: the 685 fewer delay cells are offset by the 28 clock buffers and 16 latches.

Next
----

The SRAM hold cells fall from 720 to 67 and the register cells from 390 to 320, while the port cells rise by 30, which was not traced.
The change belongs in the next release, after a whole sign-off run of this layout (bench and gate-level simulation on its netlist, equivalence, crossings, DRC, LVS and IR) and the scan shift through its 145 latches, none of which were run here.
