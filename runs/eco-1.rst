ECO stage
=========

The ECO stage (``flow/eco.tcl``, ``make eco``) takes the routed database with its extracted parasitics and mends the setup, hold, slew and load misses that remain.
It reads the SPEF for each scene, removes the fillers and opens an incremental global route.
Slew and load are repaired only where a pin is over its limit, setup only where SS misses in either mode, and hold only where an end at either corner in either mode is under 4.5 ps (``hold-repair`` gives the reason for that aim).
Cells that existed before and kept their size are locked through detailed placement, so only new and resized cells move.
Every net whose pins changed, moved or are new loses its wires, the global route is closed, and the detailed router, the fillers and the global connections follow.
The stage writes ``12_eco.odb``, ``.def``, ``.v`` and ``.spef`` and the report ``reports/eco.rpt``, and the GDS and sign-off read its DEF.

Routed database of the last full sign-off
-----------------------------------------

On the routed database of the last full sign-off (hold +5.8 ps at FF on the flow's extraction) the stage found nothing to mend and changed nothing::

   eco: 0 pins over their slew or capacitance limit
   eco: worst setup slack 39.7 ps
   eco: worst hold slack 5.8 ps
   eco: 0 cells new, resized or moved, 0 removed, 0 nets to route again
   router checker: 0 violations

Its DEF and netlist are identical to the routed ones, and its timing after extraction is the same.
The run took under two minutes, most of it in reading the database and extraction.

Layout with hold repaired to zero slack
---------------------------------------

With hold repaired to zero slack at the clock tree and on global routes, the routed layout read -3.8 ps of hold at FF in the functional mode and -1.0 ps in shift on the flow's extraction.
The stage mended it in one round, in under a minute::

   eco: worst hold slack -3.8 ps
   [INFO RSZ-0046] Found 716 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 729 hold buffers.
   eco: 746 cells new, resized or moved, 0 removed, 1501 nets to route again
   router checker: 0 violations

A first aim of 1.5 ps took 101 cells and 208 nets, and sign-off run ``h-flow-2`` then failed hold by 0.9 ps at most, at three AXI4 read data inputs and two data inputs of a staging SRAM.
At the AXI4 inputs sign-off reads hold up to 4.05 ps worse than the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - ECO, aim 1.5 ps
     - ECO, aim 4.5 ps
   * - cells
     - 75,346
     - 75,447
     - 76,075
   * - setup WNS at SS, flow extraction (ps)
     - +44.5
     - +44.5
     - +44.5
   * - hold at FF, flow extraction, func and shift (ps)
     - -3.8, -1.0
     - +1.4, +1.4
     - +4.2, +4.2
   * - hold at SS, flow extraction, func and shift (ps)
     - -1.4, +4.5
     - +6.3, +4.5
     - +8.9, +11.9
   * - sign-off run
     - not run
     - ``h-flow-2``
     - ``h-flow-3``
   * - setup WNS at SS, sign-off (ps)
     - not run
     - +47.6
     - +47.6
   * - hold at FF, sign-off, func and shift (ps)
     - not run
     - -0.9, -0.06
     - +1.8, +2.4
   * - hold at TT, sign-off, func and shift (ps)
     - not run
     - +1.8, +1.8
     - +5.4, +7.3
   * - slack and electrical items passed, sign-off
     - not run
     - 34 of 36, 13 of 13
     - 36 of 36, 13 of 13
   * - router checker
     - 0
     - 0
     - 0

The scan chains shift end to end in the netlist of the stage's output (``make check-scan LAYOUT_STAGE=12_eco``).

Not checked
-----------

No setup or slew miss has yet reached the stage, so those branches have not run on a real miss.
The full sign-off, with DRC and LVS of the GDS from ``12_eco.def``, has not been run on the stage's output.
