Archivolt-DRU static IR drop
============================

The block is fed from bumps on a 50 um pitch, VDD and VSS alternating as on a checkerboard, each landing on a 25 um square pad over the M9 straps of its net.
The grid, the bump array and the drop budget are given in Archivolt-DRU specification, section Power grid.
The limit is 3% of the 0.7 V supply per rail at 1.25 times full-load power, which is 21.0 mV.

Sign-off solves the static drop of each rail at full load, with the power of every instance from its own power run of the full-load workload and each SRAM's locked figure (4 mW single-port, 5 mW two-port) added to its Liberty power.
The supplies are ideal at the feed points of ``[power] sources`` in the sign-off configuration, which stand every 4 um along each M9 strap of the net that lies wholly under a pad.
A static drop is linear in current, so the map below is sign-off's drop at full load scaled by 1.25.
The SRAM share of that load (about 87 of 112.1 mW) is an estimate, because the macros' views are typical only.

Map
---

.. image:: ir_map.png
   :alt: Static drop of VDD and VSS at 1.25 times full load, with the bump pads and feed points

The map is drawn from record run ``record-10`` in the runs table (layout of release 1.5, commit f5451a8), in bins of 2 um that show the worst instance in each.
The tables below are from the release run ``release-5`` (the same layout, rebuilt from commit e5ae076), whose drop files give the same map.
A macro is drawn in the colour of its own worst pin.
Heavy frames are the pads of the rail shown, light frames those of the other rail, and the dots are the feed points.

Worst places
------------

.. csv-table:: VDD at 1.25 times full load
   :header: "Place (um)", "Instance", "Drop (mV)", "Drop (%)"
   :delim: |

   (137.5, 9.6) | ``u_ckpt.u_ckpt_poff`` macro | 15.7 | 2.24
   (37.5, 9.6) | ``u_ckpt.u_ckpt_count`` macro | 15.1 | 2.16
   (87.5, 9.6) | ``u_ckpt.u_ckpt_dptr`` macro | 15.1 | 2.16
   (113.2, 172.0) | row beside ``u_held_data_lo`` | 11.5 | 1.65
   (113.2, 158.0) | clock buffer beside ``u_held_mask`` | 9.8 | 1.40

.. csv-table:: VSS at 1.25 times full load
   :header: "Place (um)", "Instance", "Drop (mV)", "Drop (%)"
   :delim: |

   (87.5, 8.9) | ``u_ckpt.u_ckpt_dptr`` macro | 16.1 | 2.29
   (37.5, 8.9) | ``u_ckpt.u_ckpt_count`` macro | 15.7 | 2.24
   (137.5, 8.9) | ``u_ckpt.u_ckpt_poff`` macro | 14.9 | 2.12
   (91.5, 139.9) | clock buffer under ``u_held_data_lo`` | 9.1 | 1.30
   (128.9, 16.7) | row beside ``u_ckpt.u_ckpt_poff`` | 9.1 | 1.29

Both rails pass, with 2.24% on VDD and 2.29% on VSS against 3% (1.79% and 1.83% at full load against 2.4%).
The three checkpoint macros are the worst places, each 25 um from its two bumps and drawing 14.4 mA on 102 um\ :sup:`2`.
The standard cells stay at 1.65% or less, and their worst places are the rows and clock cells beside and under the held-line macros, where the rails run furthest to a strap of the core's grid.

Reproducing
-----------

``make ir-map SIGNOFF_RUN=DIR`` reads ``DIR/ir/VDD.voltage.csv``, ``DIR/ir/VSS.voltage.csv`` and ``DIR/layout/final.def`` of a sign-off run with the ``ir`` check, writes the report to ``build/ir/ir.rpt`` and the map to ``doc/ir_map.png``, and fails when a rail is over the limit.
Without those files it fails, since there is no other model of the drop.
It also fails when a feed point of the sign-off configuration lies on no pad of its own net, so that the pads drawn are the ones that were judged.
``make ir-map-case`` shows the report failing on a drop of 3.57% and on a missing rail, and the map failing on a folder that holds no sign-off run.

The run was a whole sign-off run, in which the grid, routing, macro, DRC and LVS checks passed on the same layout.
