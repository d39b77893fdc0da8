Release run
===========

Commit 7320a6f was cloned into an empty folder with an empty build folder, and ``make signoff SIGNOFF_FLAGS=--release`` rebuilt synthesis, the layout to the ECO stage, the GDS and the hand-off views, then ran every check of the sign-off command with the release bars (``signoff run signoff/dru.toml -j 6 --release``, 84 minutes; the flow and views before it took 14 minutes, and the system's memory in use peaked at 25.6 GB).
The verdict is SIGNOFF PASS, with the figures within 2% of the record.
The layout differs from that of ``record-1`` by the ECO's 163 delay cells before input port ends.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 8 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 62 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 107 s
   PASS  crossings    8 of 8 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 841 s
   PASS  rtl          6 of 6 items passed, 1085 s
   PASS  placement    4 of 4 items passed, 1107 s
   PASS  lvs          7 of 7 items passed, 1182 s
   PASS  bench        16 of 16 items passed, 1323 s
   PASS  grid         7 of 7 items passed, 2356 s
   PASS  parasitics   3 of 3 items passed, 3047 s
   PASS  electrical   13 of 13 items passed, 3047 s
   PASS  slack        36 of 36 items passed, 3051 s
   PASS  corners      11 of 11 items passed, 3051 s
   PASS  coverage     3 of 3 items passed, 3337 s
   PASS  power        4 of 4 items passed, 3996 s
   PASS  routing      6 of 6 items passed, 4100 s
   PASS  macros       19 of 19 items passed, 4336 s
   PASS  ir           2 of 2 items passed, 4340 s
   PASS  gatesim      24 of 24 items passed, 4463 s
   PASS  drc          3 of 3 items passed, 4562 s
   PASS  mutants      2 of 2 items passed, 4826 s
   PASS  exceptions   3 of 3 items passed, 5026 s
   PASS  clocks       16 of 16 items passed, 5027 s
   PASS  constrained  19 of 19 items passed, 5027 s
   PASS  sdc          21 of 21 items passed, 5028 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dru: 30 passed; not applicable: frozen, antenna, levels, faults

Worst paths
-----------

The worst path of each report, by mode, corner and check, in ps:

.. csv-table::
   :header: "Mode", "Corner", "Check", "Slack", "From", "To"
   :delim: |

   func | SS | setup | +21.5 | ``u_fault.check_stream[3]`` | ``u_fault.queue_count[3]``
   func | SS | hold | +7.0 | ``axi_rdata[245]`` | ``u_stage.r_data[245]``
   func | TT | setup | +118.7 | ``xlat_req_ready`` | ``u_xlat.spare_valid``
   func | TT | hold | +7.8 | ``u_wr_issue.w_data_q[66]`` | ``u_align.out_line[611]``
   func | FF | setup | +159.0 | ``xlat_req_ready`` | ``u_xlat.spare_valid``
   func | FF | hold | +0.9 | ``u_stage.g_data[392]`` | ``u_stage_1`` macro
   shift | SS | setup | +565.0 | ``core_rst_n`` | ``u_core_reset_sync.stage1``
   shift | SS | hold | +7.1 | ``u_wr_issue.w_data_q[66]`` | ``u_align.out_line[611]``
   shift | TT | setup | +671.4 | ``core_rst_n`` | ``u_core_reset_sync.stage1``
   shift | TT | hold | +7.8 | ``u_wr_issue.w_data_q[66]`` | ``u_align.out_line[611]``
   shift | FF | setup | +728.8 | ``core_rst_n`` | ``u_core_reset_sync.stage1``
   shift | FF | hold | +0.9 | ``u_stage.g_data[392]`` | ``u_stage_1`` macro

The ECO's port hold cells took the AXI4 read data ends from -3.0 ps to +7.0 ps at SS, and setup at SS moved from +21.3 to +21.5 ps.
The setup path at SS runs from the fault queue's stream check to its count, which the abort fixes after RTL freeze made longer.
The hold path at FF is the 50 ps hold of the staging macros' data pins, met with 0.9 ps.
