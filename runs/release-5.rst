Release run of release 1.5
==========================

Commit e5ae076, the release commit of release 1.5, was cloned into an empty folder with an empty build folder, and ``make signoff SIGNOFF_FLAGS="--release -j 8"`` rebuilt synthesis, the layout to the ECO stage, the GDS and the hand-off views, and ran every check of the sign-off command with the release bars.
The final DEF, database and netlist of the hand-off came out the same byte for byte as those of record run ``record-10`` (the SHA-256 sums that ``doc/handoff.rst`` lists), and the abstract and the three timing models the same as the committed ``views/``.
The GDS differs in its bytes from the listed sum; the DRC and LVS checks passed on it.
Synthesis, the layout, the GDS and the views took 46 minutes, and the sign-off command 13,754 s at ``-j 8`` (3 hours 49 minutes, patience 12), beside other work that used up to 4 more threads.
Its timing audits of ``func`` and ``shift`` at SS started about 85 minutes into the run and took about 145 minutes.
The machine's memory in use peaked at 26.1 GB (sampled every 30 s).

The run ends SIGNOFF PASS with the release bars, the record is met 22 of 22 items, and every own check after it passes.

The verdict is SIGNOFF PASS dru::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 11 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 71 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 128 s
   PASS  crossings    8 of 8 items passed, 253 s
   PASS  placement    4 of 4 items passed, 1278 s
   PASS  equiv        6 of 6 items passed, 1354 s
   PASS  lvs          7 of 7 items passed, 2084 s
   PASS  grid         7 of 7 items passed, 3010 s
   PASS  bench        16 of 16 items passed, 4463 s
   PASS  rtl          6 of 6 items passed, 4762 s
   PASS  electrical   13 of 13 items passed, 4959 s
   PASS  parasitics   3 of 3 items passed, 4963 s
   PASS  corners      11 of 11 items passed, 4971 s
   PASS  slack        36 of 36 items passed, 4971 s
   PASS  coverage     3 of 3 items passed, 5460 s
   PASS  power        4 of 4 items passed, 5555 s
   PASS  gatesim      24 of 24 items passed, 5812 s
   PASS  macros       19 of 19 items passed, 5878 s
   PASS  routing      6 of 6 items passed, 6237 s
   PASS  ir           2 of 2 items passed, 6358 s
   PASS  drc          3 of 3 items passed, 6555 s
   PASS  mutants      2 of 2 items passed, 6800 s
   PASS  clocks       16 of 16 items passed, 13751 s
   PASS  exceptions   3 of 3 items passed, 13751 s
   PASS  constrained  19 of 19 items passed, 13752 s
   PASS  sdc          21 of 21 items passed, 13754 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dru: 30 passed; not applicable: frozen, antenna, levels, faults

The figures line of the run::

   figures: bench_full_load_start_ns=860 bench_full_load_end_ns=5568 bench_page_cycles=66 
   bench_quarter_load_start_ns=1266 bench_quarter_load_end_ns=9112 bench_idle_start_ns=135 
   bench_idle_end_ns=6159 synth_cells=70839 die_area_um2=45891 core_area_um2=44957 cell_area_um2=14407 
   wire_length_um=9.4497e+05 power_mw=112.07 period_ns=0.943 setup_slack_ns=0.069478 hold_slack_ns=0.002713 
   timed_endpoints=1.0008e+05 exceptions=22 excepted_endpoints=4960 max_delays_ns=12.943

The worst path of each mode, corner and check, from the run's timing reports of its ``slack`` check (ps), the same as in ``record-10``::

   func   SS  setup    69.5  u_wr_issue.run_tail[0]$_DFFE_PP_ -> u_wr_issue.run_count[214]$_DFFE_PP_
   func   SS  hold      5.8  axi_rdata[446] -> u_stage.r_data[446]$_DFFE_PP_
   func   TT  setup   137.5  xlat_rsp_valid -> control_enable$_SDFF_PP1_
   func   TT  hold      7.4  u_align.carry_data[469]$_DFFE_PP_ -> u_wr_issue.cand_data[1499]$_DFFE_PP_
   func   FF  setup   166.8  xlat_rsp_valid -> control_enable$_SDFF_PP1_
   func   FF  hold      2.7  u_fault.dptr_write_data[2]$_DFFE_PP_ -> u_ckpt.u_ckpt_dptr.g_32x46.u_macro
   shift  SS  setup   487.3  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_
   shift  SS  hold      6.9  scan_in[12] -> u_stream_table.inflight[39]$_DFFE_PP_
   shift  TT  setup   613.8  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_
   shift  TT  hold      7.3  scan_in[12] -> u_stream_table.inflight[39]$_DFFE_PP_
   shift  FF  setup   682.0  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_
   shift  FF  hold      2.7  u_fault.dptr_write_data[2]$_DFFE_PP_ -> u_ckpt.u_ckpt_dptr.g_32x46.u_macro

The IR drop of the run is 1.79% on VDD and 1.83% on VSS at full load (``make ir-map`` on its drop files, ``doc/ir.rst``).

The own checks that ``make signoff`` runs after the sign-off command (``make -k handoff checks hold-cells-tree cell-account power ir-map check-views LAYOUT_STAGE=12_eco``, the checks of e5ae076, so without ``make bench-idle-gates`` and the quarter-load least-latency runs, which came later) took 30 minutes and every one passed; ``make signoff`` exited 0::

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
   PASS clock gating: 99.8% of 21944 flip-flops gated, limit 90%
   PASS vt mix: SLVT 5.6% of 79145 cells, limit 32%
   PASS reset x: every control output low in reset and known for 64 fabric cycles after it
   PASS scan shift: 16 chains shift 64-bit patterns end to end
   PASS bench latency: RTL, synthesized and 12_eco netlists
   PASS bench repairs: abort_last_chunk, synth netlist, 37 s, build/checks/repairs/abort_last_chunk-synth.log
   PASS bench repairs: full_load_misaligned, synth netlist, 16 s, build/checks/repairs/full_load_misaligned-synth.log
   PASS bench repairs: abort_reflush, synth netlist, 4 s, build/checks/repairs/abort_reflush-synth.log
   PASS bench repairs: abort_last_chunk, layout netlist, 11 s, build/checks/repairs/abort_last_chunk-layout.log
   PASS bench repairs: full_load_misaligned, layout netlist, 10 s, build/checks/repairs/full_load_misaligned-layout.log
   PASS bench repairs: abort_reflush, layout netlist, 2 s, build/checks/repairs/abort_reflush-layout.log
   PASS hold cells: 955 hold cells, none without an end
   PASS scan chains: lengths 1456 1456 1455 1456 1456 1456 1456 1455 1456 1456 1456 1455 1456 1456 1456 107, latches 5 11 12 14 5 3 8 5 5 8 7 6 11 11 6 0, one clock each
   PASS chain balance: core chains of 1455 to 1456 flops, 1 apart, at most 4 allowed
   PASS first stages: 53 first stages, 19 found in the layout and 53 listed, 6 of synchronizers, 6 with a second stage, synchronizers followed on their clock net by their second stage, no latch after a first stage and no chain ending on one
   PASS check-scan-latch-case: the shift fails on chain 0 only, as expected (1 of 16 chains broken)
   PASS hold cells: 591 hold cells, none without an end
   PASS cell account: 79145 cells, 580693 taps and fillers apart
   PASS power idle/full_load standard cells: 2.3% (at most 15%)
   PASS power quarter_load/full_load standard cells: 35.1% (at most 40%)
   PASS power: every workload measured on the layout's netlist
   PASS ir VDD: 2.24% at 1.25 times full load (at most 3.00%, 2.4% at full load)
   PASS ir VSS: 2.29% at 1.25 times full load (at most 3.00%, 2.4% at full load)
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
