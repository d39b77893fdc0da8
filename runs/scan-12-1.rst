Scan attempt 1: chains restitched by the clock tree with lockup latches
========================================================================

Release 1.1 held 5,314 hold cells, 3,386 of them on scan links, because its chains were stitched by place before the tree was built.
This attempt makes the order inside the tree stage, after the tree and its SRAM clock buffers and before any hold repair (``flow/scan_restitch.tcl`` and ``scripts/scan_order.py``, commit 514de01).
The order runs over the leaf nets, each stripe's chain as one open path from its scan-in pin to its scan-out pin, priced by wire and by the estimated hold of each step between leaves, and every link still under 6 ps of hold at ``shift`` gets a ``DLLx1`` lockup latch beside its launching flop.
The ECO kept release 1.1's aim of 7 ps and its port lists at 14 ps, and delays a listed port end only where it keeps 40 ps of setup.
The layout was built from an empty build folder and judged by ``signoff run --only timing,structure,crossings,equiv`` (run ``att5-a``) and ``make power``.

Results
-------

The tree stage's log after the restitch::

   scan: 53 crossing ends, 6 synchronizer pairs
   scan order: 17475 links within a leaf, 1 estimated under 6.0 ps
   scan order:  2910 links between leaves, 61 estimated under 6.0 ps
   scan order:   216 links between gates, 126 estimated under 6.0 ps
   scan: 10 buffers that fed only scan inputs removed
   scan: 0 links within a leaf under 6.0 ps at shift
   scan: 58 links between leaves under 6.0 ps at shift
   scan: 71 links between gates under 6.0 ps at shift
   scan: 129 lockup latches
   scan: 7 scan inputs and latches under 6.0 ps after the latches

The seven left are the first flop of seven chains, whose link comes from the scan-in port and is an input port end.
Three fabric synchronizers had their second stage on another leaf net than the first and were moved to the first's.

.. list-table:: Hold cells by kind of end (``make hold-cells``)
   :header-rows: 1

   * - Kind
     - Release 1.1, tree stage
     - Attempt 1, tree stage
     - Release 1.1, final
     - Attempt 1, final
   * - port input
     - 439
     - 431
     - 447
     - 444
   * - SRAM input
     - 565
     - 576
     - 791
     - 817
   * - scan input
     - 1,980
     - 2
     - 3,386
     - 84
   * - register to register
     - 255
     - 240
     - 690
     - 607
   * - no end
     - 0
     - 0
     - 0
     - 0
   * - total
     - 3,239
     - 1,249
     - 5,314
     - 1,952

.. list-table:: Final layout
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Attempt 1
   * - cells
     - 79,939
     - 76,696
   * - lockup latches
     - 0
     - 129 (4 to 15 a core chain)
   * - core chain lengths
     - 1,358 to 1,368
     - 1,367 to 1,368
   * - fabric chain
     - 107
     - 107
   * - scan wire, pin to pin between scan cells (``make scan-report``)
     - 40.0 mm
     - 58.8 mm
   * - routed wire
     - 912.5 mm
     - 930.4 mm
   * - global route overflow
     - 0
     - 0
   * - router check
     - 0
     - 0
   * - SLVT
     - 3.3%
     - 3.6%
   * - clock gating
     - 99.8%
     - 99.8%

.. list-table:: Sign-off timing, worst slack (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func`` SS
     - +35.4
     - +15.7
   * - ``func`` FF
     - +151.9
     - +2.2
   * - ``shift`` SS
     - +493.0
     - +15.0
   * - ``shift`` FF
     - +686.5
     - +2.2

``structure`` (129 listed latches), ``equiv``, ``crossings``, ``parasitics``, ``electrical``, ``corners`` and ``slack`` passed.
A first build of the same flow failed ``structure``, ``crossings`` and ``equiv`` because each latch's output net had the latch's own name, which a Verilog netlist cannot hold; the nets are now named ``scan_lockup_<chain>_<n>_q``.
The first ECO of this attempt, before the port ends were held to their setup, put a delay cell on ``xlat_req_ready`` into ``u_xlat.spare_valid`` and left -6.5 ps of setup at SS.

.. list-table:: Standard-cell power at TT (mW, ``make power``)
   :header-rows: 1

   * - Workload
     - Release 1.1
     - Attempt 1
   * - full load
     - 39.68
     - 39.71
   * - quarter load
     - 13.16 (33.2%)
     - 13.18 (33.2%)
   * - idle
     - 0.85 (2.1%)
     - 0.85 (2.2%)

The clock tree at quarter load is 5.21 mW against 5.19 mW.
Full-load power did not fall as the plan expected: the 129 latches and the 18 mm of added scan wire switch with their flops in ``func``, about what the 3,300 delay cells that left the scan links did.

Next
----

The targets are met (84 scan-link cells against 700, 1,952 in all against 2,500).
The ECO's aim of 7 ps still rests on one end of release 1.1. The ECO stopped at +4.2 ps at FF in its own final timing, and sign-off read +2.2 ps there.
Attempt 2 takes the cause of that difference out of the flow and sets the aim from the measured correlation (run record "Hold correlation of the ECO stage with sign-off").
