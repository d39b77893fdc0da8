Workload power on the routed layout
===================================

The three workloads were measured on the routed layout with ``make power LAYOUT_STAGE=11_route`` (commit 6a7c2ba), at TT with the routing stage's extracted parasitics and the propagated clock tree.
The routed database was not rebuilt at that commit. It comes from the flow of commit cb03e5e and has that flow's power grid, with 1.6 um M8 and M9 straps.
The earlier ratios, 1.4% and 29.4%, came from the placed layout with ideal clocks and placement estimates, so they held no clock tree.
The target took 16 minutes on four threads from a routed database alone, of which the three power computations took 14 (251, 292 and 299 s) and the six testbench runs on the netlist under two.
A second run from scratch gave the same figures.

The report ends::

   PASS power idle/full_load standard cells: 2.5% (at most 15%)
   FAIL power quarter_load/full_load standard cells: 47.4% (at most 40%)
   PASS power: every workload measured on the layout's netlist

.. list-table::
   :header-rows: 1

   * - Standard cells (mW)
     - Placed, ideal clocks
     - Routed, clock tree
   * - full load
     - 25.90, of which 2.16 clock
     - 37.02, of which 11.81 clock tree
   * - quarter load
     - 7.61
     - 17.56, of which 9.81 clock tree
   * - idle
     - 0.37
     - 0.93, of which 0.67 clock tree
   * - idle to full load
     - 1.4%
     - 2.5%
   * - quarter load to full load
     - 29.4%
     - 47.4%

Cause
-----

The clock cells of the quarter-load run were sorted by the toggle rate of their outputs.
539 of them switch at the full clock rate and take 7.40 mW with their nets, of the tree's 9.81 mW.
Of these, 494 are the buffers below the three root gates, 7.04 mW, which lead down to 2,950 gates inferred from register enables and to the SRAMs' clock pins.
The three root gates passed every edge of the window.
They are enabled by the busy flags of their units, and at quarter load some unit of every group is busy in every cycle.
The register groups load one cycle in four, so most inferred gates pass few edges, but the tree above them and their clock pins see every one.

.. list-table::
   :header-rows: 1

   * - Clock cells at quarter load
     - Cells
     - Power with their nets (mW)
   * - port trees, above every gate
     - 47 buffers, 78 gates
     - 0.44
   * - below one gate, buffers
     - 498
     - 7.04
   * - below one gate, gates
     - 2,950
     - 2.29
   * - below two gates, buffers
     - 76
     - 0.04

Fix
---

None yet, because the cure changes the RTL or the clock structure.
Two changes would act on these 7 mW.
Root gate enables that follow the cycles in which a line moves, rather than whole transfers, would stop the root trees for about three cycles in four at quarter load, which would remove roughly 5 mW and bring the ratio to about 33% (an estimate from this run's figures, not a measurement).
Fewer and larger inferred gates, or gates placed close to their root gate with the buffering below them, would shorten the part of the tree that switches on every edge.
Either change also alters full-load power, so the ratio has to be measured again.

Not checked
-----------

The cell models switch without delay, so glitch power is not counted.
The netlist is simulated with RVT models for every Vt, while power is computed with each cell's own library.
Every SRAM figure is an estimate, from typical views and from the specification's per-macro figures.
The ECO stage was not measured.
