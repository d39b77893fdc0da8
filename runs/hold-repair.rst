Hold repair
===========

The routed block carried 8,019 hold cells (``hold*``: HB1xp67 to HB4xp67, BUFx2 and BUFx4) among its 80,812 cells.
Each was followed through the timer, on the flow's extracted parasitics, to the worst hold path that passes it, and counted by the end of that path and, at a register's data pin, by its start.
The worst path through every one of them is at the FF corner, in the shift mode for 20 and in the functional mode for the rest.

Causes
------

Every kind of end below has a real hold requirement at FF.

* Scan inputs. A chain link runs from one flop's QN straight to the next flop's SI, with no logic. Its slack is the clock-to-output less the SI hold time, the 8 ps of uncertainty and the skew between the two flops, so links between flops on different leaf buffers need a cell.
* SRAM inputs. The macros ask 50 ps of hold at every input, and their typical-only views carry a 10% derate.
* Port inputs. Every input has a minimum delay of 0 at the mean clock arrival, so the path from the port must outlast the register's hold time, the uncertainty and the register's clock arrival past the mean.
* Register to register. Short paths between registers on different branches of the tree.

On top of the SDC's 8 ps of hold uncertainty the flow added margin of its own.
Every hold repair at the clock tree and on global routes aimed at 5 ps of slack, and the layout tool further padded ends that met hold narrowly, for crosstalk, which sign-off does not time.
On global routes 18 ends missed hold, yet 3,278 cells went in, because every end under 5 ps was lifted past it with whole cells (an HB2xp67 adds about 19 ps at FF) and 875 ends that met the margin were padded::

   [INFO RSZ-0046] Found 18 endpoints with hold violations.
       final |      72 |    2514 |            0 |    +0.6% |   5.896 |   0.000 | u_wr_issue.w_data_q\[456\]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 2514 hold buffers.
   [INFO RSZ-9495] 875 endpoints meet hold too narrowly for coupling and variation. ...
   [INFO RSZ-0032] Inserted 764 hold buffers.

Sign-off read hold in that layout at +5.6 ps in both modes, so the margin came through routing whole.

Fix
---

Every hold repair at the clock tree and on global routes now aims at zero slack over the SDC's uncertainty, and the padding of ends that meet it is turned off (``HOLD_ARGS`` in ``tools/flow.mk``).
Global routes read hold up to 20 ps worse than the tree stage (+0.2 ps at FF after the tree, -9.5 ps on global routes, and -18.8 ps in shift at SS), so the route stage repairs again there, and the ECO stage (``eco-1``) mends what extraction then shows.
The setup repair after the tree adds 443 hold cells of its own in both runs.

The ECO first aimed at 1.5 ps, and sign-off run ``h-flow-2`` failed hold by less than a picosecond where the flow's extraction read +1.4 ps::

   fail hold/func/FF: -0.0009 ns (at least 0), axi_rdata[300] to u_stage.r_data[300]$_DFFE_PP_/D; 5 of 46068 endpoints miss, by 0.001349 ns in all
   fail hold/shift/FF: -5.6e-05 ns (at least 0), u_stage.g_data[7]$_DFFE_PP_/QN to u_stage.u_stage_0.g_64x256.u_macro/wd_in[7]; 2 of 45105 endpoints miss, by 8.6e-05 ns in all

Over the 1,123 ends under 6 ps in the functional mode, sign-off read hold 0.45 ps worse than the flow on average, 2.6 ps at the 99th percentile and 4.05 ps at most, the largest at the AXI4 read data inputs (``u_stage.r_data``).
In the shift mode the largest difference was 2.96 ps.
The ECO now aims at 4.5 ps, which took 729 cells, most of them on scan links.

Results
-------

All layouts come from the same repaired placement (``build/h-flow``).
Sign-off is ``signoff run --only slack,electrical,structure``: run ``h-flow-1`` on the routed layout before the change, ``h-flow-3`` on the ECO's output after it.

.. list-table:: Hold cells by kind of end
   :header-rows: 1

   * - End
     - Before
     - After
   * - scan input
     - 5,354
     - 1,514
   * - SRAM input
     - 1,293
     - 714
   * - port input
     - 1,174
     - 1,052
   * - register to register
     - 198
     - 2
   * - total
     - 8,019
     - 3,282

.. list-table:: Hold cells by stage
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - clock tree
     - 4,734
     - 2,329
   * - global routes
     - 3,285
     - 224
   * - ECO
     - n/a
     - 729

.. list-table:: Layout and timing
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells
     - 80,812
     - 76,075
   * - cell area (um2)
     - 25,319
     - 25,040
   * - setup WNS at SS, flow extraction (ps)
     - +41.0
     - +44.5
   * - hold at FF, flow extraction, func and shift (ps)
     - +5.5, +5.5
     - +4.2, +4.2
   * - setup WNS at SS, sign-off (ps)
     - +46.0
     - +47.6
   * - hold at FF, sign-off, func and shift (ps)
     - +5.6, +5.6
     - +1.8, +2.4
   * - hold at TT, sign-off, func and shift (ps)
     - +10.5, +10.5
     - +5.4, +7.3
   * - electrical, sign-off
     - 13 of 13
     - 13 of 13

Open items
----------

Most of the cells that remain sit on scan links and port inputs.
Fewer would need a chain order that keeps each link under one leaf buffer, or port registers clocked ahead of the mean, and neither was tried.
The ECO's aim of 4.5 ps is set by the port inputs, and the scan links, where sign-off and the flow agree within 3 ps, take most of its cells.
The cause of the difference at the port inputs was not found.
Only the slack, electrical and structure checks of sign-off were run on these layouts.
