Record run 8: release 1.4's layout, SIGNOFF PASS
================================================

The layout of release 1.4 was built by ``make gds`` in a checkout of the RTL of commit 34df74f with the documents and run records of 1011cd4 (the flow's inputs are the same), from synthesis through placement, the tree stage, routing and the ECO stage in about 20 minutes, with these figures from the flow's own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Shift hold SS / FF (ps)
     - Cells
   * - tree stage, after repair
     - +53.1 / +136.9
     - +1.1 / +0.1
     - +4.4 / +0.1
     - 77,803
   * - global route, after repair
     - +45.9 / +169.0
     - +1.9 / +0.2
     - +9.4 / +0.4
     -
   * - ECO, extracted
     - +67.7 / +171.1
     - +4.1 / +2.2
     - +10.7 / +2.2
     - 78,248

The last global route overflow was 10 tracks, and the router's check found no violation; the ECO changed 159 cells and routed 306 nets again.
``make views`` then wrote the abstract and timing models that commit 2cd8a91 holds, since the sign-off command compares the committed views with those that ``make handoff`` builds.

``make signoff SIGNOFF_FLAGS=--record`` (``-j 8``, patience 8) was started at commit 2cd8a91 on that build and redid no flow stage.
Commits made while it ran changed only documents, pictures, run records and rows of ``signoff/pending`` with the project's own keys.
``signoff run signoff/dru.toml -j 8 --record`` took 12,254 s (3 hours 24 minutes) to its last check, and the whole ``make signoff`` 13,136 s with the views and the own checks; the machine's memory in use peaked at 29 GB (sampled every 30 s), with a CI run of commit 1011cd4 beside it for its first 97 minutes.
The timing audit of ``func`` at SS started about 48 minutes into the run and ended after 12,252 s, about 155 minutes later, within 5 minutes of the 160 that patience 8 gives it; ``signoff/dru.toml`` now sets ``patience = 12`` for the release run.
The run ends SIGNOFF PASS; its 20 figures are committed as ``runs/signoff.csv`` in the release commit of release 1.4.

The verdict is SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, levels, faults, record::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 13 s
   PASS  size         2 of 2 items passed, 77 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 99 s
   PASS  design       14 of 14 items passed, 146 s
   PASS  placement    4 of 4 items passed, 236 s
   PASS  crossings    8 of 8 items passed, 258 s
   PASS  grid         7 of 7 items passed, 326 s
   PASS  lvs          7 of 7 items passed, 684 s
   PASS  parasitics   3 of 3 items passed, 2884 s
   PASS  electrical   13 of 13 items passed, 2884 s
   PASS  slack        36 of 36 items passed, 2890 s
   PASS  corners      11 of 11 items passed, 2890 s
   PASS  equiv        6 of 6 items passed, 3605 s
   PASS  coverage     3 of 3 items passed, 3923 s
   PASS  bench        16 of 16 items passed, 4512 s
   PASS  macros       19 of 19 items passed, 5009 s
   PASS  rtl          6 of 6 items passed, 5072 s
   PASS  power        4 of 4 items passed, 5103 s
   PASS  routing      6 of 6 items passed, 5564 s
   PASS  gatesim      24 of 24 items passed, 5692 s
   PASS  ir           2 of 2 items passed, 5962 s
   PASS  drc          3 of 3 items passed, 5964 s
   PASS  mutants      2 of 2 items passed, 6208 s
   PASS  constrained  19 of 19 items passed, 12252 s
   PASS  clocks       16 of 16 items passed, 12252 s
   PASS  exceptions   3 of 3 items passed, 12252 s
   PASS  sdc          21 of 21 items passed, 12254 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst path of each mode, corner and check, from the run's timing reports (ps)::

   func   SS  setup     62.0  axi_awready -> clockgate$_1039
   func   SS  hold       7.6  axi_rdata[369] -> u_stage.r_data[369]$_DFFE_PP_
   func   TT  setup    141.2  xlat_rsp_valid -> control_enable$_SDFF_PP1_
   func   TT  hold       6.8  u_held.queue_stream[2]$_DFFE_PP_ -> u_held.read_slot[1]$_DFFE_PP_
   func   FF  setup    169.0  xlat_rsp_valid -> control_enable$_SDFF_PP1_
   func   FF  hold       2.1  u_align.out_line[492]$_DFFE_PP_ -> u_held.queue_data[1960]$_DFFE_PP_
   shift  SS  setup    536.8  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_
   shift  SS  hold      10.6  u_stream_table.issue_offset[161]$_DFFE_PP_ -> u_fault.queue[36]$_DFFE_PP_
   shift  TT  setup    648.3  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_
   shift  TT  hold       6.8  u_held.queue_stream[2]$_DFFE_PP_ -> u_held.read_slot[1]$_DFFE_PP_
   shift  FF  setup    709.7  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_
   shift  FF  hold       2.1  u_align.out_line[492]$_DFFE_PP_ -> u_held.queue_data[1960]$_DFFE_PP_

The own checks of ``make signoff`` that followed, on the same build::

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
   PASS clock gating: 99.8% of 21219 flip-flops gated, limit 90%
   PASS vt mix: SLVT 5.7% of 78248 cells, limit 32%
   PASS reset x: every control output low in reset and known for 64 fabric cycles after it
   PASS scan shift: 16 chains shift 64-bit patterns end to end
   PASS bench latency: RTL, synthesized and 12_eco netlists
   PASS bench repairs: abort_last_chunk, synth netlist, 25 s, build/checks/repairs/abort_last_chunk-synth.log
   MISS bench repairs: full_load_misaligned, synth netlist, 15 s, build/checks/repairs/full_load_misaligned-synth.log
   PASS bench repairs: abort_reflush, synth netlist, 2 s, build/checks/repairs/abort_reflush-synth.log
   PASS bench repairs: abort_last_chunk, layout netlist, 11 s, build/checks/repairs/abort_last_chunk-layout.log
   MISS bench repairs: full_load_misaligned, layout netlist, 8 s, build/checks/repairs/full_load_misaligned-layout.log
   PASS bench repairs: abort_reflush, layout netlist, 2 s, build/checks/repairs/abort_reflush-layout.log
   PASS hold cells: 1574 hold cells, none without an end
   PASS scan chains: lengths 1407 1407 1408 1407 1408 1407 1408 1407 1408 1407 1408 1407 1408 1407 1408 107, latches 8 9 5 16 3 13 9 6 10 4 7 4 6 13 9 0, one clock each
   PASS chain balance: core chains of 1407 to 1408 flops, 1 apart, at most 4 allowed
   PASS first stages: 53 first stages, 19 found in the layout and 53 listed, 6 of synchronizers, 6 with a second stage, synchronizers followed on their clock net by their second stage, no latch after a first stage and no chain ending on one
   PASS check-scan-latch-case: the shift fails on chain 0 only, as expected (1 of 16 chains broken)
   PASS hold cells: 1165 hold cells, none without an end
   PASS cell account: 78248 cells, 593470 taps and fillers apart
   PASS power idle/full_load standard cells: 2.4% (at most 15%)
   PASS power quarter_load/full_load standard cells: 33.5% (at most 40%)
   PASS power: every workload measured on the layout's netlist
   PASS ir VDD: 2.25% at 1.25 times full load (at most 3.00%, 2.4% at full load)
   PASS ir VSS: 2.30% at 1.25 times full load (at most 3.00%, 2.4% at full load)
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
