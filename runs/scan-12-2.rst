Scan attempt 2: the ECO on sign-off's extraction at a correlated aim
======================================================================

Attempt 1 met the hold cell targets with the ECO's aim of 7 ps, which rested on one end of release 1.1.
The run record "Hold correlation of the ECO stage with sign-off" traced the difference between the ECO's timing and sign-off's to the layout tool's own extraction, which read 6 to 17% more capacitance net by net than OpenROAD's extraction of the same rules.
This attempt (commit 4b0733b) takes the route and ECO stages' parasitics from OpenROAD's extraction with the kit's via resistances, sets the ECO's aim to 2 ps (the worst remaining difference at register, SRAM and scan ends, 0.80 ps, plus 1 ps, rounded up), and lists input port ends in both modes at both corners alone at 4 ps, scan inputs included.
The tree stage and the chain order are those of attempt 1, and the routed layout came out the same byte for byte.
The layout was built from an empty build folder and judged by ``signoff run --only timing,structure,crossings`` (run ``att6-a``), then built again in ``build/`` for the record run, where it came out the same.

Results
-------

The ECO's log::

   eco: worst setup slack 53.8 ps
   eco: 55 input port ends under 4 ps of hold
   eco: 55 input port ends delayed, 0 left to hold repair for their setup
   eco: worst hold slack -2.0 ps
   eco: 116 cells new, resized or moved, 0 removed, 235 nets to route again

.. list-table:: Hold cells by kind of end on the final layout (``make hold-cells``)
   :header-rows: 1

   * - Kind
     - Release 1.1
     - Attempt 1
     - Attempt 2
   * - port input
     - 447
     - 444
     - 443
   * - SRAM input
     - 791
     - 817
     - 720
   * - scan input
     - 3,386
     - 84
     - 14
   * - register to register
     - 690
     - 607
     - 390
   * - no end
     - 0
     - 0
     - 0
   * - total
     - 5,314
     - 1,952
     - 1,567

The tree stage's 1,249 hold cells are those of attempt 1.
Of the 390 cells filed as register to register, some sit behind an input port's buffer and serve port ends, because the count walks back through hold cells only (run record "Register and SRAM hold ends of release 1.1").

.. list-table:: Final layout
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Attempt 2
   * - cells
     - 79,939
     - 76,311
   * - lockup latches
     - 0
     - 129 (4 to 15 a core chain)
   * - core chain lengths, fabric chain
     - 1,358 to 1,368, 107
     - 1,367 to 1,368, 107
   * - scan wire, pin to pin between scan cells
     - 40.0 mm
     - 58.8 mm
   * - routed wire
     - 912.5 mm
     - 930.4 mm
   * - global route overflow, router check
     - 0, 0
     - 0, 0

.. list-table:: Sign-off timing, worst slack (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Hold, attempt 1
   * - ``func`` SS
     - +36.3
     - +4.8
     - +15.7
   * - ``func`` FF
     - +151.8
     - +1.8
     - +2.2
   * - ``shift`` SS
     - +492.7
     - +10.8
     - +15.0
   * - ``shift`` FF
     - +686.9
     - +1.8
     - +2.2

The worst hold end at FF is an SRAM write data input of ``u_held_data_lo`` (``wd_in[151]``), 0.15 ps under the ECO's own reading of it, and at SS an input port end (``axi_rdata[39]``).
Hold is met in both modes at SS and FF with the 8 ps uncertainty, and setup at SS keeps the 28 ps uncertainty with 36.3 ps to spare.

.. list-table:: Standard-cell power at TT (mW, ``make power`` on the layout of the record run)
   :header-rows: 1

   * - Workload
     - Release 1.1
     - Attempt 1
     - Attempt 2
   * - full load
     - 39.68
     - 39.71
     - 39.04
   * - quarter load
     - 13.16 (33.2%)
     - 13.18 (33.2%)
     - 12.99 (33.3%)
   * - idle
     - 0.85 (2.1%)
     - 0.85 (2.2%)
     - 0.85 (2.2%)

The clock tree at quarter load is 5.15 mW, and full-load power falls by 0.7 mW from attempt 1 with 385 fewer delay cells.
Clock gating is 99.8% of the 20,617 flip-flops and SLVT 3.7% of the cells.

Next
----

Both targets are met, and this layout is the one released as 1.2.
The run record "Register and SRAM hold ends of release 1.1" shows that the remaining SRAM and register cells come from skew between the trees of two gates and from SRAM clocks that arrive with or after their drivers, and tries two changes to the tree stage on the placement (SRAM buffers a level up, a buffer in the clock of small launching gates), which took the tree stage from 1,249 to 631 hold cells.
Attempt 3 routes them.
