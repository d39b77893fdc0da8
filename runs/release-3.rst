Release run of release 1.2
==========================

Commit cccac66, the release commit, was cloned into an empty folder with an empty build folder, and ``make signoff SIGNOFF_FLAGS="--release -j 8"`` rebuilt synthesis, the layout to the ECO stage, the GDS and the hand-off views, ran every check of the sign-off command with the release bars, and the own checks after it.
The final DEF came out the same byte for byte as that of the record run (``record-4``).
The sign-off command took 1 hour 48 minutes at ``-j 8`` (6,470 s to its last check), after 25 minutes for synthesis, the layout, the GDS and the views; the machine's memory in use peaked at 26.3 GB.

The verdict is SIGNOFF PASS dru::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 57 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 104 s
   PASS  crossings    8 of 8 items passed, 165 s
   PASS  lvs          7 of 7 items passed, 511 s
   PASS  placement    4 of 4 items passed, 906 s
   PASS  grid         7 of 7 items passed, 1112 s
   PASS  equiv        6 of 6 items passed, 1295 s
   PASS  bench        16 of 16 items passed, 2813 s
   PASS  coverage     3 of 3 items passed, 3020 s
   PASS  parasitics   3 of 3 items passed, 3044 s
   PASS  electrical   13 of 13 items passed, 3045 s
   PASS  slack        36 of 36 items passed, 3052 s
   PASS  corners      11 of 11 items passed, 3052 s
   PASS  rtl          6 of 6 items passed, 3426 s
   PASS  power        4 of 4 items passed, 3548 s
   PASS  macros       19 of 19 items passed, 3659 s
   PASS  gatesim      24 of 24 items passed, 3767 s
   PASS  ir           2 of 2 items passed, 3918 s
   PASS  routing      6 of 6 items passed, 4036 s
   PASS  drc          3 of 3 items passed, 4071 s
   PASS  mutants      2 of 2 items passed, 4289 s
   PASS  exceptions   3 of 3 items passed, 6467 s
   PASS  clocks       16 of 16 items passed, 6468 s
   PASS  constrained  19 of 19 items passed, 6468 s
   PASS  sdc          21 of 21 items passed, 6470 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dru: 30 passed; not applicable: frozen, antenna, levels, faults

The worst path of each mode, corner and check, from the run's timing reports (ps)::

   func   SS  setup     36.3  xlat_req_ready -> u_xlat.spare_valid$_DFF_P_/D
   func   SS  hold       4.8  axi_rdata[39] -> u_stage.r_data[39]$_DFFE_PP_/D
   func   TT  setup    110.7  xlat_req_ready -> u_xlat.spare_valid$_DFF_P_/D
   func   TT  hold       5.3  u_csr.u_fabric.ahb_hrdata[1]$_DFFE_PP_/QN -> u_csr.u_fabric.scratch[3]$_DFFE_PP_/SI
   func   FF  setup    151.8  xlat_req_ready -> u_xlat.spare_valid$_DFF_P_/D
   func   FF  hold       1.8  u_held.merge_data[151]$_DFFE_PP_/QN -> u_held.u_held_data_lo.g_64x256.u_macro/wd_in[151]
   shift  SS  setup    492.7  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_/D
   shift  SS  hold      10.8  scan_in[12] -> u_stream_table.stop_offset[77]$_DFFE_PP_/SI
   shift  TT  setup    618.0  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_/D
   shift  TT  hold       5.3  u_csr.u_fabric.ahb_hrdata[1]$_DFFE_PP_/QN -> u_csr.u_fabric.scratch[3]$_DFFE_PP_/SI
   shift  FF  setup    686.9  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_/D
   shift  FF  hold       1.8  u_held.merge_data[151]$_DFFE_PP_/QN -> u_held.u_held_data_lo.g_64x256.u_macro/wd_in[151]

Own checks that ``make signoff`` runs after the sign-off command, as far as they had run when this record was committed (the last line is the latch-cut case, which must fail)::

   PASS model against flat at SS: 0 faults, tolerance 2.0 ps
   PASS model against flat at TT: 0 faults, tolerance 2.0 ps
   PASS model against flat at FF: 0 faults, tolerance 2.0 ps
   PASS views: 0 of the checks failed
   PASS clock gating: 99.8% of 20617 flip-flops gated, limit 90%
   PASS vt mix: SLVT 3.7% of 76311 cells, limit 32%
   PASS reset x: every control output low in reset and known for 64 fabric cycles after it
   PASS scan shift: 16 chains shift 64-bit patterns end to end
   PASS bench latency: RTL, synthesized and 12_eco netlists
   PASS hold cells: 1567 hold cells, none without an end
   PASS chain balance: core chains of 1367 to 1368 flops, 1 apart, at most 4 allowed
   PASS first stages: 53 first stages, 19 found in the layout and 53 listed, 6 of synchronizers, 6 with a second stage
   FAIL scan shift: 1 of 16 chains broken, mis-ordered or of the wrong length

Workload power and the IR map at 1.25 times full load were still running at that point.
On the same layout in the record run they passed: quarter load 33.3%, idle 2.2%, IR 2.25% and 2.29% at 1.25 times full load (``record-4``).
