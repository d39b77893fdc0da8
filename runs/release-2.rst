Release run of release 1.1
==========================

Commit ed55506 was cloned into an empty folder with an empty build folder, and ``make build/flow/dru.gds`` rebuilt synthesis, the layout to the ECO stage and the GDS in 8 minutes.
The clone was then moved to commit f6ae9ab, the release commit, which differs from ed55506 only in documents, the recipe of the own least-latency check and the record in ``runs/signoff.csv``, so no stage of the flow was redone.
``make signoff SIGNOFF_FLAGS=--release`` then wrote the hand-off views and ran every check of the sign-off command with the release bars (``signoff run signoff/dru.toml -j 6 --release``), and the own checks after it.
The make target took 106 minutes, of which the sign-off command took 81.
The machine's memory in use peaked at 25.6 GB, with a run of CI on the same machine for its first 13 minutes.

The verdict is SIGNOFF PASS, with every figure of the record of ``record-3`` within its 2% band::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 7 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 50 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 93 s
   PASS  crossings    8 of 8 items passed, 170 s
   PASS  lvs          7 of 7 items passed, 1284 s
   PASS  rtl          6 of 6 items passed, 1657 s
   PASS  equiv        6 of 6 items passed, 1660 s
   PASS  grid         7 of 7 items passed, 1717 s
   PASS  placement    4 of 4 items passed, 1738 s
   PASS  parasitics   3 of 3 items passed, 2000 s
   PASS  electrical   13 of 13 items passed, 2000 s
   PASS  slack        36 of 36 items passed, 2002 s
   PASS  corners      11 of 11 items passed, 2002 s
   PASS  coverage     3 of 3 items passed, 2996 s
   PASS  bench        16 of 16 items passed, 3080 s
   PASS  power        4 of 4 items passed, 3368 s
   PASS  macros       19 of 19 items passed, 3660 s
   PASS  ir           2 of 2 items passed, 3814 s
   PASS  routing      6 of 6 items passed, 3879 s
   PASS  gatesim      24 of 24 items passed, 3993 s
   PASS  drc          3 of 3 items passed, 4198 s
   PASS  mutants      2 of 2 items passed, 4409 s
   PASS  exceptions   3 of 3 items passed, 4858 s
   PASS  clocks       16 of 16 items passed, 4859 s
   PASS  constrained  19 of 19 items passed, 4859 s
   PASS  sdc          21 of 21 items passed, 4860 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dru: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks on the final layout after it::

   PASS model against flat at SS: 0 faults, tolerance 2.0 ps
   PASS model against flat at TT: 0 faults, tolerance 2.0 ps
   PASS model against flat at FF: 0 faults, tolerance 2.0 ps
   PASS views: 0 of the checks failed
   PASS clock gating: 99.8% of 20617 flip-flops gated, limit 90%
   PASS vt mix: SLVT 3.3% of 79939 cells, limit 32%
   PASS reset x: every control output low in reset and known for 64 fabric cycles after it
   PASS scan shift: 16 chains shift 64-bit patterns end to end
   PASS bench latency: RTL, synthesized and 12_eco netlists
   PASS power idle/full_load standard cells: 2.1% (at most 15%)
   PASS power quarter_load/full_load standard cells: 33.2% (at most 40%)
   PASS power: every workload measured on the layout's netlist
   PASS ir VDD: 2.25% at 1.25 times full load (at most 3.00%, 2.4% at full load)
   PASS ir VSS: 2.29% at 1.25 times full load (at most 3.00%, 2.4% at full load)
   PASS views: 0 of the checks failed

The worst path of each mode, corner and check, from the run's timing reports (ps)::

   func   SS  setup       35.1  xlat_req_ready -> u_xlat.spare_valid$_DFF_P_
   func   SS  hold        10.1  u_held.entry_addr[106]$_DFFE_PP_ -> u_wr_issue.head_addr[14]$_DFFE_PP_
   func   TT  setup      110.0  xlat_req_ready -> u_xlat.spare_valid$_DFF_P_
   func   TT  hold         9.2  u_held.entry_addr[106]$_DFFE_PP_ -> u_wr_issue.head_addr[14]$_DFFE_PP_
   func   FF  setup      151.2  xlat_req_ready -> u_xlat.spare_valid$_DFF_P_
   func   FF  hold         4.3  u_held.merge_data[173]$_DFFE_PP_ -> u_held.u_held_data_lo.g_64x256.u_macro
   shift  SS  setup      491.7  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_
   shift  SS  hold        10.1  u_held.entry_addr[106]$_DFFE_PP_ -> u_wr_issue.head_addr[14]$_DFFE_PP_
   shift  TT  setup      616.8  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_
   shift  TT  hold         9.2  scan_in[6] -> u_wr_issue.run_count[122]$_DFFE_PP_
   shift  FF  setup      685.8  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_
   shift  FF  hold         4.3  u_held.merge_data[173]$_DFFE_PP_ -> u_held.u_held_data_lo.g_64x256.u_macro

The layout's DEF is byte for byte that of ``record-3``, and the committed views are those that this run rebuilt.
The manifest ``doc/handoff.rst`` and the IR map ``doc/ir_map.png`` were written by this run.
