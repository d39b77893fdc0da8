Record run 5: release 1.3's layout, timing audit out of time
============================================================

The record run of release 1.3's layout was made in a clone of the project with an empty build folder made at commit 7650428 and moved to 6338ead before its build had ended (a comment in ``flow/cts.tcl``, which reran the stages from the tree stage), then to 6f4a89c (the views of release 1.3); the flow built synthesis, the layout to the ECO stage, the GDS and the views in 22 minutes, and its final netlist is the same byte for byte as tree attempt 6's.
``signoff run signoff/dru.toml -j 8 --record`` took 1 hour 21 minutes; the machine's memory in use peaked at 27 GB (sampled every 30 s).
The own checks of ``make signoff`` (``make handoff checks hold-cells-tree cell-account power check-views``) ran on the same build beside the sign-off command, before its timing audit began; ``make ir-map`` was not run, since it reads the sign-off run's drop data.

The run ends SIGNOFF FAIL: every check passed but the four that read the timing audit of ``func`` at SS (``clocks``, ``sdc``, ``constrained``, ``exceptions``), whose OpenROAD session had not finished after 60 minutes (patience 3, which triples a 20-minute time-out), with 51,423 rows written of the 103,591 that the audit writes on release 1.2's layout.
The same audit took 57 and 58 minutes on release 1.2's layout in its record and release runs, so release 1.2 passed within 3 minutes of the time-out.
The record's 16 figures that the run wrote are not committed, since the run failed; ``runs/signoff.csv`` keeps release 1.2's record.
``patience = 8`` is set in ``signoff/dru.toml`` for the next runs, and the record run was made again with it (run record "Record run 6").

The verdict is SIGNOFF FAIL dru (not signed off)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  size         2 of 2 items passed, 45 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 69 s
   PASS  placement    4 of 4 items passed, 76 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  crossings    8 of 8 items passed, 167 s
   PASS  lvs          7 of 7 items passed, 521 s
   PASS  grid         7 of 7 items passed, 526 s
   PASS  parasitics   3 of 3 items passed, 1215 s
   PASS  electrical   13 of 13 items passed, 1215 s
   PASS  slack        36 of 36 items passed, 1219 s
   PASS  corners      11 of 11 items passed, 1219 s
   PASS  equiv        6 of 6 items passed, 2968 s
   PASS  bench        16 of 16 items passed, 3038 s
   PASS  coverage     3 of 3 items passed, 3096 s
   PASS  power        4 of 4 items passed, 3175 s
   PASS  macros       19 of 19 items passed, 3211 s
   PASS  rtl          6 of 6 items passed, 3285 s
   PASS  ir           2 of 2 items passed, 3677 s
   PASS  routing      6 of 6 items passed, 3746 s
   PASS  gatesim      24 of 24 items passed, 3794 s
   PASS  drc          3 of 3 items passed, 4072 s
   PASS  mutants      2 of 2 items passed, 4271 s
   ERROR sdc          0 of 1 items passed, 4864 s
   ERROR exceptions   0 of 1 items passed, 4864 s
   ERROR clocks       0 of 1 items passed, 4864 s
   ERROR constrained  0 of 1 items passed, 4864 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dru (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, levels, faults, record

The worst path of each mode, corner and check, from the run's timing reports (ps)::

   func   SS  setup      74.3  u_xlat.response_read$_DFFE_PP_/QN -> u_stream_table.queue_count[20]$_DFFE_PP_/D
   func   SS  hold        4.1  axi_rdata[72] -> u_stage.r_data[72]$_DFFE_PP_/D
   func   TT  setup     143.1  xlat_req_ready -> u_xlat.spare_valid$_DFF_P_/D
   func   TT  hold        5.6  axi_rdata[72] -> u_stage.r_data[72]$_DFFE_PP_/D
   func   FF  setup     167.1  xlat_rsp_valid -> control_enable$_SDFF_PP1_/D
   func   FF  hold        2.1  u_held.merge_data[245]$_DFFE_PP_/QN -> u_held.u_held_data_lo.g_64x256.u_macro/wd_in[245]
   shift  SS  setup     499.7  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_/D
   shift  SS  hold        9.7  u_align.carry_data[484]$_DFFE_PP_/QN -> u_align.out_line[306]$_DFFE_PP_/SI
   shift  TT  setup     621.6  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_/D
   shift  TT  hold        6.3  u_align.carry_data[484]$_DFFE_PP_/QN -> u_align.out_line[306]$_DFFE_PP_/SI
   shift  FF  setup     689.3  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_/D
   shift  FF  hold        2.1  u_held.merge_data[245]$_DFFE_PP_/QN -> u_held.u_held_data_lo.g_64x256.u_macro/wd_in[245]

Every line of the own checks that ``make signoff`` runs after the sign-off command::

   PASS model against flat at SS: 0 faults, tolerance 2.0 ps
   PASS model against flat at TT: 0 faults, tolerance 2.0 ps
   PASS model against flat at FF: 0 faults, tolerance 2.0 ps
   PASS lef macro
   PASS lef outline
   PASS lef pins
   PASS lef bus widths
   PASS lef directions
   PASS lef layers
   PASS lef sides
   PASS lef supply pins
   PASS lef blockages
   PASS dru_ss.lib pins
   PASS dru_ss.lib bus widths
   PASS dru_ss.lib directions
   PASS dru_ss.lib clocks
   PASS dru_tt.lib pins
   PASS dru_tt.lib bus widths
   PASS dru_tt.lib directions
   PASS dru_tt.lib clocks
   PASS dru_ff.lib pins
   PASS dru_ff.lib bus widths
   PASS dru_ff.lib directions
   PASS dru_ff.lib clocks
   PASS views: 0 of the checks failed
   PASS clock gating: 99.8% of 20617 flip-flops gated, limit 90%
   PASS vt mix: SLVT 6.3% of 75854 cells, limit 32%
   PASS reset x: every control output low in reset and known for 64 fabric cycles after it
   PASS scan shift: 16 chains shift 64-bit patterns end to end
   PASS bench latency: RTL, synthesized and 12_eco netlists
   PASS hold cells: 940 hold cells, none without an end
   PASS scan chains: lengths 1367 1367 1368 1367 1367 1368 1367 1367 1368 1367 1368 1367 1367 1368 1367 107, latches 11 15 17 13 16 8 9 7 5 8 8 10 6 9 13 0, one clock each
   PASS chain balance: core chains of 1367 to 1368 flops, 1 apart, at most 4 allowed
   PASS first stages: 53 first stages, 19 found in the layout and 53 listed, 6 of synchronizers, 6 with a second stage, synchronizers followed on their clock net by their second stage, no latch after a first stage and no chain ending on one
   PASS check-scan-latch-case: the shift fails on chain 0 only, as expected (1 of 16 chains broken)
   PASS hold cells: 700 hold cells, none without an end
   PASS cell account: 75854 cells, 605593 taps and fillers apart
   PASS power idle/full_load standard cells: 2.2% (at most 15%)
   PASS power quarter_load/full_load standard cells: 33.3% (at most 40%)
   PASS power: every workload measured on the layout's netlist
   PASS lef macro
   PASS lef outline
   PASS lef pins
   PASS lef bus widths
   PASS lef directions
   PASS lef layers
   PASS lef sides
   PASS lef supply pins
   PASS lef blockages
   PASS dru_ss.lib pins
   PASS dru_ss.lib bus widths
   PASS dru_ss.lib directions
   PASS dru_ss.lib clocks
   PASS dru_tt.lib pins
   PASS dru_tt.lib bus widths
   PASS dru_tt.lib directions
   PASS dru_tt.lib clocks
   PASS dru_ff.lib pins
   PASS dru_ff.lib bus widths
   PASS dru_ff.lib directions
   PASS dru_ff.lib clocks
   PASS views: 0 of the checks failed

