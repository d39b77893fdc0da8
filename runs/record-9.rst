Record run 9: release 1.5's first layout, SIGNOFF FAIL
======================================================

Release 1.5's first layout was built by ``make gds`` in a checkout of commit 05f519c (the RTL of 1f62360), from synthesis through placement, the tree stage, routing and the ECO stage in about 17 minutes, with these figures from the flow's own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Shift hold SS / FF (ps)
     - Cells
   * - tree stage, after repair
     - +41.3 / +117.8
     - +1.3 / +0.2
     - +8.8 / +0.9
     -
   * - routing
     - +55.8 / +168.5
     - +2.1 / -3.2
     - +5.1 / -3.2
     -
   * - ECO, extracted
     - +55.8 / +168.5
     - +4.8 / +2.0
     - +6.1 / +2.0
     - 78,762

The router's check found no violation, and the ECO changed 149 cells and routed 297 nets again.
``make views`` then wrote the abstract and timing models that commit 94305c0 holds.

``make signoff SIGNOFF_FLAGS=--record`` (``-j 8``, patience 12) was first started at commit 403ed70 and stopped after 50 minutes, when a separate run of the sign-off bench failed its mixed run on the testbench's page request sink (commit 961d1ac, README section Release 1.5).
It was started again at commit 961d1ac on the same build, whose flow inputs had not changed, and redid no flow stage.
Commits made while it ran changed only documents and rows of ``signoff/pending``.
``signoff run signoff/dru.toml -j 8 --record`` took 9,151 s (2 hours 33 minutes), and the whole ``make signoff`` 10,565 s with the views and the own checks to its verdict, and its timing audit of ``func`` at SS ended at 9,150 s; the machine's memory in use peaked at 44 GB (sampled every 30 s), with a CI run, the sign-off subset run of the final layout and other work beside it.
The run ends SIGNOFF FAIL with 27 checks passed and two failed, ``electrical`` (15 pins over the slew limit, mended by the ECO stage's far-load buffer in ``runs/far-load-15.rst``) and ``mutants`` (24 of 30 against 26, see ``runs/mutants.rst``, section Release 1.5).
It wrote its 20 figures to ``runs/signoff.csv`` in its working tree, and they were not committed: the record of release 1.4 stands.

The verdict is SIGNOFF FAIL dru (not signed off): 27 passed; failed: mutants, electrical; not applicable: frozen, antenna, levels, faults, record::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 10 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 65 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 109 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  crossings    8 of 8 items passed, 234 s
   PASS  lvs          7 of 7 items passed, 718 s
   PASS  equiv        6 of 6 items passed, 2065 s
   PASS  grid         7 of 7 items passed, 2374 s
   PASS  parasitics   3 of 3 items passed, 2745 s
   FAIL  electrical   11 of 13 items passed, 2745 s
   PASS  slack        36 of 36 items passed, 2747 s
   PASS  corners      11 of 11 items passed, 2747 s
   PASS  bench        16 of 16 items passed, 4090 s
   PASS  coverage     3 of 3 items passed, 6730 s
   PASS  power        4 of 4 items passed, 7276 s
   PASS  macros       19 of 19 items passed, 7290 s
   PASS  rtl          6 of 6 items passed, 7441 s
   PASS  routing      6 of 6 items passed, 7538 s
   PASS  ir           2 of 2 items passed, 7575 s
   PASS  gatesim      24 of 24 items passed, 7593 s
   PASS  drc          3 of 3 items passed, 7740 s
   FAIL  mutants      1 of 2 items passed, 8014 s
   PASS  constrained  19 of 19 items passed, 9150 s
   PASS  exceptions   3 of 3 items passed, 9150 s
   PASS  clocks       16 of 16 items passed, 9150 s
   PASS  sdc          21 of 21 items passed, 9151 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dru (not signed off): 27 passed; failed: mutants, electrical; not applicable: frozen, antenna, levels, faults, record

The two failed checks::

   FAIL  electrical   11 of 13 items passed, 2745 s
   fail slew/func/SS: 15 pins over; worst u_wr_issue.w_data_q[384]$_DFFE_PP_/SE 0.3475 ns (at most 0.32), u_wr_issue.w_data_q[385]$_DFFE_PP_/SE 0.3474 ns (at most 0.32)
   fail slew/shift/SS: 15 pins over; worst u_wr_issue.w_data_q[384]$_DFFE_PP_/SE 0.3475 ns (at most 0.32), u_wr_issue.w_data_q[385]$_DFFE_PP_/SE 0.3474 ns (at most 0.32)
   note: neither Liberty nor the SDC limits fanout
   FAIL  mutants      1 of 2 items passed, 8014 s
   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside); see /var/cache/dru-build/wt-cont/signoff/full/mutants/mutants.csv
   note: all: set aside by rule, without proof, and redrawn: 16. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   note: survivor 4 (all): rtl/dru_rd_issue.sv:111: bit 0 of a constant inverted in '13'(chunk.dst_pa[5:0]) + chunk.len - 13'd1', in the logic of u_rd_issue.chunk_dst_last_line
   note: survivor 9 (all): rtl/dru_xlat.sv:272: the value after 'fault_counts[i] <= 1'b0;' stuck at 1, in the logic of u_xlat.fault_counts
   note: survivor 12 (all): rtl/dru_sched.sv:39: u_sched.pick_valid stuck at 0 in 'pick_valid & (pick_stream == i[STREAM_BITS-1:0])', in the logic of u_sched.candidate
   note: survivor 14 (all): rtl/dru_ckpt.sv:95: 'count_write_valid | fault_write_valid | count_read_valid' inverted, in the logic of u_ckpt.busy
   note: survivor 22 (all): rtl/dru_stream_table.sv:298: u_stream_table.abort_cmd[13] stuck at 0 in 'abort_cmd[i] | error_take[i]', in the logic of u_stream_table.kill_next
   note: survivor 28 (all): rtl/dru_held.sv:385: 'merge_entry == ENTRY_BITS'(e)' stuck at 1 in 'merge_writes & (merge_entry == ENTRY_BITS'(e))', in the logic of u_held.entry_has_hi
   note: survivor 90 (control): rtl/dru_sched.sv:39: u_sched.candidate[9] stuck at 1

The figures that the run wrote::

   figures: bench_full_load_start_ns=860 bench_full_load_end_ns=5568 bench_page_cycles=66 bench_quarter_load_start_ns=1266 bench_quarter_load_end_ns=9112 bench_idle_start_ns=135 bench_idle_end_ns=6159 synth_cells=69985 die_area_um2=45891 core_area_um2=44957 cell_area_um2=14212 wire_length_um=9.5358e+05 power_mw=112.27 period_ns=0.943 setup_slack_ns=0.062982 hold_slack_ns=0.001458 timed_endpoints=97666 exceptions=22 excepted_endpoints=4970 max_delays_ns=12.943

The worst path of each mode, corner and check, from the run's timing reports (ps)::

   func   SS  setup     63.0  xlat_rsp_valid -> u_xlat.response_valid[0]$_DFFE_PP_
   func   SS  hold       8.2  u_held.priority_stream[4]$_DFFE_PP_ -> u_wr_issue.urgent_wait[1]$_DFFE_PP_
   func   TT  setup    127.7  xlat_rsp_valid -> u_xlat.response_valid[0]$_DFFE_PP_
   func   TT  hold       6.4  u_stream_table.stat_rsp_data[15]$_DFFE_PP_ -> u_csr.u_core.response_data[15]$_DFFE_PP_
   func   FF  setup    166.9  xlat_rsp_valid -> u_xlat.response_valid[0]$_DFFE_PP_
   func   FF  hold       1.5  u_desc_in.entries[1][125]$_DFFE_PP_ -> u_desc_in.u_desc_cache.g_256x128.u_macro
   shift  SS  setup    481.1  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_
   shift  SS  hold       8.2  u_held.priority_stream[4]$_DFFE_PP_ -> u_wr_issue.urgent_wait[1]$_DFFE_PP_
   shift  TT  setup    609.1  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_
   shift  TT  hold       6.4  u_stream_table.stat_rsp_data[15]$_DFFE_PP_ -> u_csr.u_core.response_data[15]$_DFFE_PP_
   shift  FF  setup    677.7  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_
   shift  FF  hold       1.5  u_desc_in.entries[1][125]$_DFFE_PP_ -> u_desc_in.u_desc_cache.g_256x128.u_macro

The own checks of ``make signoff`` that followed, on the same build; every one passed::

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
   PASS clock gating: 99.8% of 21379 flip-flops gated, limit 90%
   PASS vt mix: SLVT 7.0% of 78762 cells, limit 32%
   PASS reset x: every control output low in reset and known for 64 fabric cycles after it
   PASS scan shift: 16 chains shift 64-bit patterns end to end
   PASS bench latency: RTL, synthesized and 12_eco netlists
   PASS bench repairs: abort_last_chunk, synth netlist, 27 s, build/checks/repairs/abort_last_chunk-synth.log
   PASS bench repairs: full_load_misaligned, synth netlist, 17 s, build/checks/repairs/full_load_misaligned-synth.log
   PASS bench repairs: abort_reflush, synth netlist, 3 s, build/checks/repairs/abort_reflush-synth.log
   PASS bench repairs: abort_last_chunk, layout netlist, 22 s, build/checks/repairs/abort_last_chunk-layout.log
   PASS bench repairs: full_load_misaligned, layout netlist, 11 s, build/checks/repairs/full_load_misaligned-layout.log
   PASS bench repairs: abort_reflush, layout netlist, 3 s, build/checks/repairs/abort_reflush-layout.log
   PASS hold cells: 1459 hold cells, none without an end
   PASS scan chains: lengths 1418 1418 1418 1418 1418 1418 1419 1418 1418 1418 1418 1418 1419 1418 1418 107, latches 6 15 12 8 7 8 5 7 5 7 9 8 8 9 10 0, one clock each
   PASS chain balance: core chains of 1418 to 1419 flops, 1 apart, at most 4 allowed
   PASS first stages: 53 first stages, 19 found in the layout and 53 listed, 6 of synchronizers, 6 with a second stage, synchronizers followed on their clock net by their second stage, no latch after a first stage and no chain ending on one
   PASS check-scan-latch-case: the shift fails on chain 0 only, as expected (1 of 16 chains broken)
   PASS hold cells: 1204 hold cells, none without an end
   PASS cell account: 78762 cells, 587326 taps and fillers apart
   PASS power idle/full_load standard cells: 2.4% (at most 15%)
   PASS power quarter_load/full_load standard cells: 35.3% (at most 40%)
   PASS power: every workload measured on the layout's netlist
   PASS ir VDD: 2.24% at 1.25 times full load (at most 3.00%, 2.4% at full load)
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
