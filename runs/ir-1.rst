Power grid with bump pads and the checkpoint macros between bump pairs
=====================================================================

The first full sign-off (``route-1``) failed static IR drop on both rails, against 2.4% at full load:

::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 9.625 % (at most 2.4), 67.4 mV at u_ckpt.u_ckpt_dptr.g_32x46.u_macro (89.967, 9.648)
           fail drop/VSS: 7.5403 % (at most 2.4), 52.8 mV at u_ckpt.u_ckpt_poff.g_32x46.u_macro (104.275, 8.88)

Cause
-----

Three things added up.
Each bump was modelled as one point on one 1.6 um M9 strap, and M9 is as resistive as M7 (0.4 ohm a square in sign-off).
With 1.6 um M8 and M9 straps for each net every 10.8 um, a rail had 15% of each layer, and the current of a bump spread out of a point 0.8 um wide, so cells next to a bump already dropped 16 mV.
The three checkpoint macros (30 mW for IR on 300 um\ :sup:`2`) stood together on the south edge, 15 um below the first bump row, so their 43 mA shared one bump of each rail.
Finally, the two-port macros' local grid had the same 5 um halo as their placement keep-out, and the core's M5 straps were cut at its edge short of the first row's rail.
A BUFx8 beside ``u_ckpt_dptr`` dropped 13 mV in its rail alone.

Fix
---

The power grid section of the specification gives the result and its budget.

* M8 and M9 carry 2 um straps, the widest that the kit allows, 1 um apart (its least spacing at that width), VDD and VSS alternating, so that each rail has a third of each layer.
* Each bump is a 25 um square pad, and sign-off feeds it every 4 um along each M9 strap of its net wholly under the pad (232 points for VDD, 215 for VSS).
* The bump array starts at (12.5, 10) um, which puts a row along the south edge, a column over the staging macros and one beside the held-line mask.
* The checkpoint macros stand each halfway between a VDD and a VSS bump of the first row, at x = 37.5, 87.5 and 137.5 um.
* The core's M5 straps are every 5.4 um for each net, and M6 and M7 over the single-port macros every 5.4 um.
* The two-port local grid's halo is 4 um, 1 um inside the placement keep-out, so that the core's straps reach the first row.

The steps were tried with the router's own ``analyze_power_grid`` on a placed database, with the instance powers of the failing sign-off run and the feed points as sign-off builds them.
Its figures were 10 to 15% below sign-off's on the same layouts, and only the last row below was judged by sign-off.

.. csv-table:: Exploration with ``analyze_power_grid``, worst drop at full load in mV
   :header: "Grid", "VDD", "VSS"
   :delim: |

   grid of ``route-1``, one feed point a bump | 60.9 | not run
   2 um M8 and M9, 20 um pads, array at (25, 25) | 21.7 | 17.4
   array at (12.5, 10) | 17.9 | 17.9
   two-port halo 4 um, core M5 every 5.4 um | 16.8 | 17.0
   25 um pads | 16.3 | 14.4
   M6 and M7 over single-port SRAMs every 5.4 um | 14.6 | 16.4
   checkpoint macros between their own bump pairs, placed and repaired | 11.1 | 10.9

With the resistance of one group of layers set near zero, the worst drop at a checkpoint macro fell from 11.1 to 3.9 mV without M7 to M9 and their vias, to 5.5 mV without M5 to M7, and to 9.5 mV without M1 to M4 and the macro pins' vias.

Result
------

``signoff run signoff/dru.toml --only power,ir`` on the routed and patched layout (``12_eco``), 40 minutes:

::

   PASS  power        4 of 4 items passed, 1898 s
   FAIL  ir           2 of 4 items passed, 2388 s
           fail pending/drop/VDD: nothing fails under the pending row dru:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row dru:ir:drop/VSS: remove the row
           note: static, with ideal supplies: VDD at the 232 points of power.sources; VSS at the 215 points of power.sources
   drop/VDD: 1.7966 % (at most 2.4), 12.6 mV at u_ckpt.u_ckpt_poff.g_32x46.u_macro (137.5, 9.648)
   drop/VSS: 1.8347 % (at most 2.4), 12.8 mV at u_ckpt.u_ckpt_dptr.g_32x46.u_macro (87.5, 8.88)

Both drops pass, and the check fails only on the two pending rows, which must now be removed.
At 1.25 times full load the own map reads 2.25% on VDD and 2.29% on VSS against 3%.

.. csv-table::
   :header: "Figure", "``route-1``", "``ir-1``"
   :delim: |

   VDD drop at full load | 9.63% (67.4 mV) at ``u_ckpt_dptr`` | 1.80% (12.6 mV) at ``u_ckpt_poff``
   VSS drop at full load | 7.54% (52.8 mV) at ``u_ckpt_poff`` | 1.83% (12.8 mV) at ``u_ckpt_dptr``
   full-load power in sign-off | 117.4 mW | 117.3 mW
   global route overflow, final | 0 | 0
   global route, share of the die above 100% | 5.2% | 5.4%
   M5, M6, M7 capacity at global route (tracks) | 1,519,676, 1,139,846, 1,149,110 | 1,490,589, 1,134,518, 1,057,454
   setup WNS and TNS at placement and at global route | 0, 0 | 0, 0
   router's check after detailed routing | 0 | 0

The datapath spine's cells drop at most 7.6 mV (1.08%) on either rail, so its M6 and M7 straps were left at the core's pitch.
What limits the figure is the checkpoint macros' own current: each draws 14.4 mA on 102 um\ :sup:`2`, 25 um from the nearest bump of either rail, and the M8 and M9 straps are at the kit's widest.
The netlist of this run came from a newer RTL than that of ``route-1`` (66,880 cells after synthesis against 66,954), so the two columns are not the same design.
The grid, routing and macro checks passed on the same layout in a separate run (``--only grid,routing,macros``).
The ``drc`` check passed on a later build with the same grid, on 99 of the die's 494 windows.
Its markers lie only in the classes that stock blocks break, and the M7 to M8 enclosure class (V7.M8.AUX.2) rose from 5,356 to 26,844 markers in the sampled windows with the new via arrays.
Timing at sign-off, LVS and the rest of the checks were not run for this record.
