Runs
====

One row for each run that decided something.
Timing is at the SS corner in the functional mode with ideal clocks and placement parasitics unless the stage says otherwise.
Each run has a record of the same name beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``synth-streams``, 32 streams
     - 7b6bdcd
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 82,734
     - 24,507
   * - ``synth-streams``, 16 streams
     - 7b6bdcd
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 65,124
     - 21,894
   * - ``place-1``
     - 18d7e96
     - detailed placement, no repair
     - -151
     - -2,520
     - not run
     - not run
     - not run
     - 71,561
     - 24,450
   * - ``bench-full-load``
     - 2116063
     - bench, ``+test=full_load``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``place-1`` at HEAD of CI
     - 2116063
     - timing-repaired placement
     - 0
     - 0
     - +6.7 (SS)
     - not run
     - not run
     - 72,347
     - 24,702
   * - ``route-1``, routed, own extraction
     - cb03e5e
     - detailed route, fill, GDS
     - +39.7
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 80,522
     - not recorded
   * - ``route-1``, sign-off
     - cb03e5e
     - full sign-off run
     - +44.9
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 80,522
     - not recorded
   * - ``rtl-freeze``
     - 2bce457
     - RTL freeze, coverage 99.5% lines, 99.3% branches
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``ir-1``, sign-off ``power`` and ``ir``
     - 6a7c2ba
     - routed and patched layout, IR 1.80% VDD and 1.83% VSS
     - +49.4 (extracted)
     - 0
     - +1.8 (FF)
     - 0
     - 0 (router's check)
     - 76,076
     - 25,038
   * - ``hold-repair``, trial build ``h-flow-1`` / ``h-flow-3``
     - 8f358b0
     - hold repair without the flow's own margin, ECO stage
     - +46.0 / +47.6 (extracted)
     - 0
     - +5.6 / +1.8 (FF)
     - 0
     - 0 (router's check)
     - 80,812 / 76,075
     - 25,319 / 25,040
   * - ``mutants``, sign-off ``mutants``
     - 68f883d
     - 27 of 30 and 18 of 20 caught, 14 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``power-routed``, ``make power``
     - 6a7c2ba
     - routed workload power, quarter-load ratio 47.4%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 80,522
     - n/a
   * - ``record-1``, whole sign-off with ``--record``
     - 33a3115
     - routed, ECO, GDS, views; SIGNOFF FAIL on hold at SS
     - +21.3
     - 0
     - -3.0 (SS)
     - 0
     - 0
     - 76,493
     - 13,645 (cells)
   * - ``release-1``, ``make signoff SIGNOFF_FLAGS=--release``
     - 7320a6f
     - routed, ECO, GDS, views; SIGNOFF PASS with the release bars
     - +21.5
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - 76,656
     - 13,655 (cells)
   * - ``power-11-1``, power attempt 1, ``make power``
     - 043d224
     - routed, ECO; stage gates; quarter load 33.4%
     - +12.9 (flow)
     - 0
     - +4.1 (FF, flow)
     - 0
     - 0
     - 77,950
     - n/a
   * - ``power-11-2``, power attempt 2, ``make power``
     - e4bdc11
     - routed, ECO; root gates at the clock pin; quarter load 33.2%
     - +12.1 (flow)
     - 0
     - +4.3 (FF, flow)
     - 0
     - 0
     - 79,031
     - 25,348
   * - ``record-2``, whole sign-off with ``--record``
     - 95cfecc
     - layout of ``power-11-2``, GDS, views; SIGNOFF FAIL on hold at SS and FF
     - +34.3
     - 0
     - -6.6 (SS)
     - 0
     - 0
     - 79,031
     - 13,899 (cells)
   * - ``record-3``, whole sign-off with ``--record``
     - ed55506
     - layout of release 1.1 (flow of c4391a2), GDS, views; SIGNOFF PASS
     - +35.1
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 79,939
     - 13,951 (cells)
   * - ``release-2``, ``make signoff SIGNOFF_FLAGS=--release``
     - f6ae9ab
     - release 1.1: routed, ECO, GDS, views; SIGNOFF PASS with the release bars
     - +35.1
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 79,939
     - 13,951 (cells)
   * - ``scan-12-1``, scan attempt 1, sign-off timing, structure, crossings, equivalence
     - 514de01
     - routed, ECO; chains restitched by the tree, 129 lockup latches; 1,952 hold cells (84 scan)
     - +35.4
     - 0
     - +2.2 (FF)
     - 0
     - 0
     - 76,696
     - 25,182
   * - ``scan-12-2``, scan attempt 2, sign-off timing, structure, crossings
     - 4b0733b
     - routed, ECO on OpenROAD's extraction at a 2 ps aim; 1,567 hold cells (14 scan)
     - +36.3
     - 0
     - +1.8 (FF)
     - 0
     - 0
     - 76,311
     - 25,160
   * - ``scan-12-3``, scan attempt 3, sign-off timing group
     - 7aeb6a5 with ``runs/scan-12-3-tree.diff``
     - routed, ECO; SRAM buffers a level up, 28 launching gates delayed; 882 hold cells, 145 latches; not released
     - +36.2
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 75,679
     - n/a
   * - ``record-4``, whole sign-off with ``--record``
     - 825d44b
     - layout of release 1.2 (flow of 4b0733b), GDS, views; SIGNOFF PASS
     - +36.3
     - 0
     - +1.8 (FF)
     - 0
     - 0
     - 76,311
     - 13,710 (cells)
   * - ``release-3``, ``make signoff SIGNOFF_FLAGS="--release -j 8"``
     - cccac66
     - release 1.2: routed, ECO, GDS, views; SIGNOFF PASS with the release bars, record 22 of 22
     - +36.3
     - 0
     - +1.8 (FF)
     - 0
     - 0
     - 76,311
     - 13,710 (cells)
   * - ``tree-13-1``, tree attempt 1, flow timing and ``signoff run --only slack``
     - 2407c86 with ``runs/tree-13-1-cts.diff``
     - routed, ECO: 1,363 hold cells (694 port, 367 SRAM, 11 scan, 291 register)
     - +24.8
     - 0
     - +1.8 (FF)
     - 5 tracks
     - 0
     - 76,230
     - n/a
   * - ``tree-13-2``, tree attempt 2, flow timing
     - 2407c86 with ``runs/tree-13-2-cts.diff``
     - routed, ECO: 1,007 hold cells (683, 237, 6, 81)
     - +31.4 (flow)
     - 0
     - +2.0 (FF, flow)
     - 2 tracks
     - 0
     - 75,847
     - n/a
   * - ``tree-13-3``, tree attempt 3, flow timing
     - 2cdf35f with ``runs/tree-13-3-cts.diff``
     - routed, ECO: 1,281 hold cells (688, 457, 3, 133)
     - +47.6 (flow)
     - 0
     - +2.2 (FF, flow)
     - 3 tracks
     - 0
     - 76,108
     - n/a
   * - ``tree-13-4``, tree attempt 4, flow timing
     - 2cdf35f with ``runs/tree-13-4-cts.diff``
     - routed, ECO: 1,000 hold cells (688, 188, 7, 117)
     - +24.3 (flow)
     - 0
     - +1.8 (FF, flow)
     - 3 tracks
     - 0
     - 75,799
     - n/a
   * - ``tree-13-5``, tree attempt 5, flow timing
     - be4e062 with ``runs/tree-13-5-cts.diff``
     - routed, ECO: 921 hold cells (684, 161, 4, 72)
     - +31.9 (flow)
     - 0
     - +2.0 (FF, flow)
     - 3 tracks
     - 0
     - 75,744
     - n/a
   * - ``tree-13-6``, tree attempt 6, flow timing
     - be4e062 (the tree stage of release 1.3 but for comments and unused procedures)
     - routed, ECO: 940 hold cells (678, 140, 6, 116); released as 1.3
     - +74.2 (flow)
     - 0
     - +2.1 (FF, flow)
     - 2 tracks
     - 0
     - 75,854
     - n/a
   * - ``record-5``, ``signoff run --record -j 8``
     - 6f4a89c
     - release 1.3's layout: SIGNOFF FAIL, the timing audit of func at SS out of time at 60 minutes; 25 checks passed
     - +74.3
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 75,854
     - 13,674 (cells)
   * - ``record-6``, ``signoff run --record -j 8``, patience 8
     - 3d3bf32
     - release 1.3's layout: stopped with 25 checks passed, the timing audit unfinished
     - +74.3 (flow and run 5)
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 75,854
     - 13,674 (cells)
   * - ``record-7``, ``make signoff SIGNOFF_FLAGS=--record`` (``-j 8``), patience 8
     - dae5fea
     - release 1.3's layout (flow of 3d3bf32), GDS, views; SIGNOFF PASS, 29 checks; its figures are the record of release commit 258841d
     - +74.3
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 75,854
     - 13,674 (cells)
   * - ``release-4``, ``make signoff SIGNOFF_FLAGS="--release -j 8"``
     - 258841d
     - release 1.3: routed, ECO, GDS, views from an empty build folder; SIGNOFF PASS with the release bars, record 22 of 22
     - +74.3
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 75,854
     - 13,674 (cells)
   * - ``repairs-14``, ``make bench-repairs`` before and after the mends
     - 5a08c5b, 1011cd4
     - RTL: the three repair runs fail before the mends; after them abort_last_chunk and abort_reflush pass, full_load_misaligned 66.32 / 66.28 (MISS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``align-14-1``, aligner trial 1 (8-line queue)
     - 34df74f with ``runs/align-14-1-queue.diff``
     - RTL and synthesis: 66.00 to 66.01 cycles per 4 KB, not taken
     - -303.5 (synthesis, ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
     - 84,208 (synthesized)
     - 25,291
   * - ``record-8``, ``make signoff SIGNOFF_FLAGS=--record`` (``-j 8``), patience 8
     - 2cd8a91 (flow of 1011cd4)
     - release 1.4's layout: routed, ECO, GDS, views; SIGNOFF PASS, 29 checks; its figures are the record of release 1.4's release commit
     - +62.0
     - 0
     - +2.1 (FF)
     - 10 tracks
     - 0
     - 78,248
     - 14,040 (cells)
   * - ``follow-15``, following chunks, ``make bench-repairs`` before and after
     - 2edd004, 9a91131, 1f62360
     - RTL: full_load_misaligned 66.32 / 66.28 before, 65.07 / 65.08 after; full_load_near 66.64 / 69.67 before, 65.52 / 65.53 after (16 / 32 streams); synthesis of 1f62360
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 69,996 (synthesized)
     - n/a
   * - ``record-9``, ``make signoff SIGNOFF_FLAGS=--record`` (``-j 8``), patience 12
     - 961d1ac (flow of 05f519c, RTL of 1f62360)
     - release 1.5's first layout: routed, ECO, GDS, views; SIGNOFF FAIL, 27 checks passed, electrical (15 slew pins) and mutants (24 of 30) failed
     - +63.0
     - 0
     - +1.5 (FF)
     - n/a
     - 0
     - 78,762
     - 14,212 (cells)
   * - ``far-load-15``, ECO stage with the far-load buffer, sign-off checks of the layout alone
     - f29709d
     - release 1.5's final layout: one buffer added by the ECO stage; the sign-off command's layout checks alone, 18 passed (electrical among them)
     - +62.8
     - 0
     - +1.5 (FF)
     - n/a
     - 0
     - 78,763
     - n/a
   * - ``prio-29``, forced priority take at 16 cycles and six candidate slots, ``make bench-repairs`` before and after
     - 4307dbd, 07aca90, f1e9637
     - RTL: full_load_misaligned 66.97 / 67.00 with the forced take and four slots, 65.05 / 65.06 with six; prio_wait 47 later lines on 4307dbd, 16 on f1e9637 (16 / 32 streams); synthesis of f1e9637
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 71,502 (synthesized)
     - n/a
   * - ``layout-15b``, release 1.5 with six candidate slots, ``make gds``, flow figures only
     - f1e9637 (patch)
     - final layout after the ECO stage; no sign-off run; equivalence inconclusive
     - +58.4
     - 0
     - +2.1 (FF)
     - n/a
     - 0
     - 80,414
     - 26,179 (cells)
   * - ``record-10``, ``make signoff SIGNOFF_FLAGS=--record`` (``-j 8``), patience 12
     - f5451a8 (flow of fe19d29)
     - release 1.5's final layout: routed, ECO, GDS, views; SIGNOFF PASS, 29 checks; its figures are the record of release 1.5's release commit
     - +69.5
     - 0
     - +2.7 (FF)
     - 7 tracks
     - 0
     - 79,145
     - 22,869 (synthesized)
   * - ``release-5``, ``make signoff SIGNOFF_FLAGS="--release -j 8"``, patience 12
     - e5ae076
     - release 1.5: routed, ECO, GDS, views from an empty build folder; SIGNOFF PASS with the release bars, record 22 of 22
     - +69.5
     - 0
     - +2.7 (FF)
     - 7 tracks
     - 0
     - 79,145
     - 22,869 (synthesized)
