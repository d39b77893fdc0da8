Archivolt-DRU static IR drop
============================

The block is fed from bumps on a 50 um pitch, VDD and VSS alternating as on a checkerboard, each landing on a 25 um square pad over the M9 straps of its net.
The grid, the bump array and the drop budget are given in Archivolt-DRU specification, section Power grid.
The limit is 3% of the 0.7 V supply per rail at 1.25 times full-load power, which is 21.0 mV.

Sign-off solves the static drop of each rail at full load, with the power of every instance from its own power run of the full-load workload and each SRAM's locked figure (4 mW single-port, 5 mW two-port) added to its Liberty power.
The supplies are ideal at the feed points of ``[power] sources`` in the sign-off configuration, which stand every 4 um along each M9 strap of the net that lies wholly under a pad.
A static drop is linear in current, so the map below is sign-off's drop at full load scaled by 1.25.
The SRAM share of that load (87.1 of 117.3 mW) is an estimate, because the macros' views are typical only.

Map
---

.. image:: ir_map.png
   :alt: Static drop of VDD and VSS at 1.25 times full load, with the bump pads and feed points

The map is drawn from the sign-off run of ``ir-1`` in the runs table, in bins of 2 um that show the worst instance in each.
A macro is drawn in the colour of its own worst pin.
Heavy frames are the pads of the rail shown, light frames those of the other rail, and the dots are the feed points.

Worst places
------------

.. csv-table:: VDD at 1.25 times full load
   :header: "Place (um)", "Instance", "Drop (mV)", "Drop (%)"
   :delim: |

   (137.5, 9.6) | ``u_ckpt.u_ckpt_poff`` macro | 15.7 | 2.25
   (87.5, 9.6) | ``u_ckpt.u_ckpt_dptr`` macro | 15.1 | 2.16
   (37.5, 9.6) | ``u_ckpt.u_ckpt_count`` macro | 15.1 | 2.16
   (96.4, 140.1) | row under ``u_held_data_lo`` | 9.6 | 1.37
   (116.2, 139.6) | clock buffer of ``u_held_mask`` | 9.5 | 1.35

.. csv-table:: VSS at 1.25 times full load
   :header: "Place (um)", "Instance", "Drop (mV)", "Drop (%)"
   :delim: |

   (87.5, 8.9) | ``u_ckpt.u_ckpt_dptr`` macro | 16.1 | 2.29
   (37.5, 8.9) | ``u_ckpt.u_ckpt_count`` macro | 15.7 | 2.24
   (137.5, 8.9) | ``u_ckpt.u_ckpt_poff`` macro | 14.9 | 2.12
   (96.4, 140.4) | row under ``u_held_data_lo`` | 11.2 | 1.60
   (86.4, 140.4) | row under ``u_held_data_lo`` | 9.6 | 1.37

Both rails pass, with 2.25% on VDD and 2.29% on VSS against 3%.
The three checkpoint macros are the worst places, each 25 um from its two bumps and drawing 14.4 mA on 102 um\ :sup:`2`.
The standard cells stay under 1.6%, and their worst places are the first rows below the held-line data macros, where the rails run furthest to a strap of the core's grid.

Reproducing
-----------

``make ir-map SIGNOFF_RUN=DIR`` reads ``DIR/ir/VDD.voltage.csv``, ``DIR/ir/VSS.voltage.csv`` and ``DIR/layout/final.def`` of a sign-off run with the ``ir`` check, writes the report to ``build/ir/ir.rpt`` and the map to ``doc/ir_map.png``, and fails when a rail is over the limit.
Without those files it fails, since there is no other model of the drop.
It also fails when a feed point of the sign-off configuration lies on no pad of its own net, so that the pads drawn are the ones that were judged.
``make ir-map-case`` shows the report failing on a drop of 3.57% and on a missing rail, and the map failing on a folder that holds no sign-off run.

Only the ``power`` and ``ir`` checks were run on this layout for the figures above.
The grid, routing and macro checks passed on the same layout in a separate run, and the DRC deck on a later build with the same grid.
