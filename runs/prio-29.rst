Priority wait: 33 cycles with the page figure met
=================================================

Release 1.4 let a priority line that had waited 16 cycles at the head of the priority queue take the write port only while the candidate queue held at most one line, or after 47 cycles, so a line behind another could wait 95 cycles.
That rule lowered the page figure of full load at misaligned offsets, because at full load the write port has no spare cycle.
Each forced priority line leaves one more line in the candidate queue until the aligner next sends a partial line to the held unit, and a second forced line can come before that.
With four slots and the almost-full mark at three, the queue then reached its mark, ``full_afull`` stopped the aligner, and each stopped cycle cost a read slot.

Write issue now forces the waiting line after 16 cycles whatever the candidate queue holds, as before release 1.4, and the candidate queue has six slots with the mark at five (commit f1e9637).
The mark still keeps two slots free for the aligner's line in flight.
The held unit's ordering vectors against the candidate slots widen to six bits.

Figures from the testbench's runs on the RTL (``+seed=1``, 16 / 32 streams):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``full_load_misaligned`` cycles per 4 KB
     - ``full_load_near`` cycles per 4 KB
     - ``prio_wait``, later full lines written ahead of a priority line, worst / mean
   * - release 1.4 (4307dbd)
     - 66.32 / 66.28 (fails)
     - 66.64 / 69.67 (fails)
     - 47 / 23.15 (fails)
   * - release 1.5 as recorded (07aca90), rule of release 1.4
     - 65.07 / 65.08
     - 65.52 / 65.53
     - not run
   * - 07aca90 with the forced take at 16 cycles, four slots (not committed)
     - 66.97 / 67.00 (fails)
     - 66.90 / 66.90 (fails)
     - not run
   * - the same with eight slots and the mark at seven (not committed)
     - 65.05 at 16 streams
     - not run
     - not run
   * - f1e9637, six slots and the mark at five
     - 65.05 / 65.06
     - 65.52 / 65.53
     - 16 / 14.52
   * - fe19d29, five slots and the mark at four, slots read through a mux with a defined value past the last (eb91e1b)
     - 65.09 / 65.09
     - 65.53 / 65.55
     - 17 / 15.54

In the four-slot run at 16 streams a monitor in a copy of write issue counted ``full_afull`` set in 744 of 25,743 cycles, with 372 of the 766 priority lines forced beside two or more candidate lines.
With eight slots the queue held at most four lines in the same run and ``full_afull`` never rose, so six slots give the same behaviour there.
Six slots were laid out, and the floorplan check then read 52.2% utilization at the floorplan against 50% +- 2% (synthesized area 23,141 um2, 597 um2 above release 1.4's); five slots give 22,869 um2, and the queue is five lines in release 1.5.
The six-slot layout also failed equivalence at first, because write issue read its slots by a three-bit pointer whose values past the last slot read an undefined value; the slots are now read through a multiplexer that reads zero there (eb91e1b), and equivalence of that placed netlist passed.

The new run ``+test=prio_wait`` (``make bench-repairs``, 16 and 32 streams) drives six streams with one 1 MB page-aligned descriptor each beside a seventh given descriptors of 1 to 40 bytes inside one line, at latencies 8, 8 and 4 cycles with ``axi_wready`` low in one cycle of twenty, over 60,000 cycles, and counts for each partial line the full lines with later R beats that were written before it.
A later line can be written from two cycles after the partial line leaves the aligner, and the partial line is urgent at the head of the priority queue 19 cycles after it leaves, so at most 17 later lines can pass it, and the run fails above 17.
A wait of 33 cycles comes only to a line that stands behind another priority line, which this traffic does not produce, so the run does not reach it.
The aligner serves the seventh stream about once in 810 cycles, so its descriptors come about every 760 cycles rather than every 300 to 600, and the run fails with fewer than 60 partial lines measured.

With the forced take limited to a candidate queue of at most one line (``tests/cases/prio_unforced.sed`` in ``make bench-repairs-case``) the run fails::

   %Error: 5696000: prio wait: partial line at pa 0x19228a2800000 written after 3840 later full lines, limit 17, 4160 cycles after its R beat

The run's figures are the same at 16 and 32 streams for this traffic.
