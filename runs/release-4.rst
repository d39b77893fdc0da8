Release run of release 1.3
==========================

Commit 258841d, the release commit, was cloned into an empty folder with an empty build folder, and ``make signoff SIGNOFF_FLAGS="--release -j 8"`` rebuilt synthesis, the layout to the ECO stage, the GDS and the hand-off views, ran every check of the sign-off command with the release bars, and the own checks after it.
The final DEF and netlist came out the same byte for byte as those of the record run (``record-7``).
The sign-off command took 2 hours 20 minutes at ``-j 8`` (8,410 s to its last check, patience 8), after 30 minutes for synthesis, the layout, the GDS and the views, which shared the machine with the last 22 minutes of the record run's own checks; the whole ``make signoff`` took 3 hours 12 minutes, and the machine's memory in use peaked at 25.4 GB (sampled every 30 s).
Its timing audit of ``func`` at SS started about 41 minutes into the run and took about 100 minutes.

The run ends SIGNOFF PASS with the release bars, the record 22 of 22 items within its band, and every own check passes.

The verdict is SIGNOFF PASS dru::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 8 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 59 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 111 s
   PASS  placement    4 of 4 items passed, 167 s
   PASS  crossings    8 of 8 items passed, 189 s
   PASS  grid         7 of 7 items passed, 423 s
   PASS  lvs          7 of 7 items passed, 1452 s
   PASS  parasitics   3 of 3 items passed, 2451 s
   PASS  electrical   13 of 13 items passed, 2451 s
   PASS  slack        36 of 36 items passed, 2457 s
   PASS  corners      11 of 11 items passed, 2457 s
   PASS  bench        16 of 16 items passed, 3068 s
   PASS  coverage     3 of 3 items passed, 3075 s
   PASS  equiv        6 of 6 items passed, 3162 s
   PASS  rtl          6 of 6 items passed, 3505 s
   PASS  power        4 of 4 items passed, 4021 s
   PASS  gatesim      24 of 24 items passed, 4311 s
   PASS  macros       19 of 19 items passed, 4362 s
   PASS  routing      6 of 6 items passed, 4470 s
   PASS  ir           2 of 2 items passed, 4548 s
   PASS  drc          3 of 3 items passed, 4583 s
   PASS  mutants      2 of 2 items passed, 4829 s
   PASS  exceptions   3 of 3 items passed, 8409 s
   PASS  clocks       16 of 16 items passed, 8409 s
   PASS  constrained  19 of 19 items passed, 8409 s
   PASS  sdc          21 of 21 items passed, 8410 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dru: 30 passed; not applicable: frozen, antenna, levels, faults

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
   PASS ir VDD: 2.25% at 1.25 times full load (at most 3.00%, 2.4% at full load)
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

