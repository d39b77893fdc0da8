Record run 10: release 1.5's final layout, SIGNOFF PASS
=======================================================

Release 1.5's final layout was built by ``make gds`` at commit fe19d29 (five candidate slots, the candidate read multiplexer of eb91e1b and the far-load buffer of 8f30434), from synthesis through placement, the tree stage, routing and the ECO stage in about 31 minutes beside other runs, and ``make views`` then wrote the abstract and timing models that commit f5451a8 holds.
Two layouts of this stop came before it and were not signed off: the six-slot layout of eb91e1b, whose equivalence passed, was stopped when ``make far-loads`` read 324.0 ps at one staging macro input against 320 (the buffer of 8f30434 followed) and again when the floorplan check read 52.2% utilization against 50% +- 2% (``runs/prio-29.rst``).

The flow's own figures of this layout (``build/flow/reports/eco.rpt`` and the stage logs):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Shift hold SS / FF (ps)
     - Cells
   * - synthesis
     - n/a
     - n/a
     - n/a
     - 70,850 (22,869 um2)
   * - routed, before the ECO
     - +64.9 / +158.4
     - -2.2 / -3.0
     - +8.1 / -3.0
     -
   * - ECO, extracted
     - +63.7 / +158.4
     - +13.1 / +2.2
     - +13.1 / +2.7
     - 79,145

Global routing ended with 7 tracks of overflow on 7 gcell edges, which detailed routing cleared; the router's check found no violation, and the ECO changed 174 cells and routed 340 nets again.
``make eq`` on the placed netlist ended EQUIVALENT, ``make check-floorplan`` read 51.6% utilization, and ``make far-loads`` on the final layout read 261.8 ps at worst against 320.

``make signoff SIGNOFF_FLAGS=--record`` (``-j 8``, patience 12) started at 20:30 UTC on commit f5451a8, first building the hand-off files that ``make views`` had left (the GDS copy and each mode's constraints), and its sign-off command started at about 20:44.
Commits made while it ran changed only documents, run records and rows of ``signoff/pending`` on another branch.
The sign-off command ended at 11,120 s (3 hours 5 minutes) with SIGNOFF PASS; its timing audit of ``func`` at SS ran from 21:18 to about 23:50 UTC. It wrote its 20 figures to ``runs/signoff.csv``, the record of release 1.5's release commit::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 11 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  structure    7 of 7 items passed, 88 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 157 s
   PASS  placement    4 of 4 items passed, 193 s
   PASS  crossings    8 of 8 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 1457 s
   PASS  grid         7 of 7 items passed, 1988 s
   PASS  electrical   13 of 13 items passed, 2032 s
   PASS  parasitics   3 of 3 items passed, 2039 s
   PASS  slack        36 of 36 items passed, 2046 s
   PASS  corners      11 of 11 items passed, 2046 s
   PASS  lvs          7 of 7 items passed, 2109 s
   PASS  coverage     3 of 3 items passed, 3144 s
   PASS  bench        16 of 16 items passed, 3353 s
   PASS  rtl          6 of 6 items passed, 4944 s
   PASS  gatesim      24 of 24 items passed, 5629 s
   PASS  power        4 of 4 items passed, 5756 s
   PASS  macros       19 of 19 items passed, 5916 s
   PASS  routing      6 of 6 items passed, 6038 s
   PASS  drc          3 of 3 items passed, 6141 s
   PASS  ir           2 of 2 items passed, 6345 s
   PASS  mutants      2 of 2 items passed, 6414 s
   PASS  constrained  19 of 19 items passed, 11118 s
   PASS  exceptions   3 of 3 items passed, 11118 s
   PASS  clocks       16 of 16 items passed, 11118 s
   PASS  sdc          21 of 21 items passed, 11120 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: bench_full_load_start_ns=860 bench_full_load_end_ns=5568 bench_page_cycles=66 bench_quarter_load_start_ns=1266 bench_quarter_load_end_ns=9112 bench_idle_start_ns=135 bench_idle_end_ns=6159 synth_cells=70839 die_area_um2=45891 core_area_um2=44957 cell_area_um2=14407 wire_length_um=9.4497e+05 power_mw=112.07 period_ns=0.943 setup_slack_ns=0.069478 hold_slack_ns=0.002713 timed_endpoints=1.0008e+05 exceptions=22 excepted_endpoints=4960 max_delays_ns=12.943
   SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks that ``make signoff`` runs after the verdict were stopped, since they had been run on the same build beside it (below).

The run's notes on the checks whose scope they qualify (an excerpt of its log; the mutants notes go on with survivors 14 and 90, as in ``runs/mutants.rst``)::

   PASS  electrical   13 of 13 items passed, 2032 s
   note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 2039 s
   PASS  slack        36 of 36 items passed, 2046 s
   note: paths that touch fakeram7_64x256, fakeram_256x128, fakeregfile_32x46 and 1 more are estimates: the timing views are typical only
   PASS  lvs          7 of 7 items passed, 2109 s
   note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128, fakeregfile_32x46, fakeregfile_64x64
   note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  coverage     3 of 3 items passed, 3144 s
   PASS  bench        16 of 16 items passed, 3353 s
   PASS  power        4 of 4 items passed, 5756 s
   note: activity comes from a run without cell delays, so glitch power is left out
   note: the power of fakeregfile_32x46, fakeram_256x128, fakeram7_64x256, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  macros       19 of 19 items passed, 5916 s
   PASS  routing      6 of 6 items passed, 6038 s
   PASS  drc          3 of 3 items passed, 6141 s
   note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128, fakeregfile_32x46, fakeregfile_64x64
   note: the deck ran on 99 of the die's 494 windows; --seed draws others
   note: 78896 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 6345 s
   note: static, with ideal supplies: VDD at the 232 points of power.sources; VSS at the 215 points of power.sources
   PASS  mutants      2 of 2 items passed, 6414 s
   note: all: set aside by rule, without proof, and redrawn: 16. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   note: survivor 4 (all): rtl/dru_rd_issue.sv:111: bit 0 of a constant inverted in '13'(chunk.dst_pa[5:0]) + chunk.len - 13'd1', in the logic of u_rd_issue.chunk_dst_last_line
   note: survivor 9 (all): rtl/dru_xlat.sv:272: the value after 'fault_counts[i] <= 1'b0;' stuck at 1, in the logic of u_xlat.fault_counts
   note: survivor 12 (all): rtl/dru_sched.sv:39: u_sched.pick_valid stuck at 0 in 'pick_valid & (pick_stream == i[STREAM_BITS-1:0])', in the logic of u_sched.candidate
   PASS  clocks       16 of 16 items passed, 11118 s
   PASS  sdc          21 of 21 items passed, 11120 s
   PASS  goals        2 of 2 items passed, 0 s

The worst path of each mode, corner and check, from the run's timing reports of its ``slack`` check (ps)::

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

The project's own checks on the same build, run beside it (``make -k checks hold-cells-tree cell-account power ir-map LAYOUT_STAGE=12_eco``, ``make handoff``, ``make gate-enables``), each passed:

::

   PASS clock gating: 99.8% of 21944 flip-flops gated, limit 90%
   PASS vt mix: SLVT 5.6% of 79145 cells, limit 32%
   PASS reset x: every control output low in reset and known for 64 fabric cycles after it
   PASS scan shift: 16 chains shift 64-bit patterns end to end
   PASS bench latency: RTL, synthesized and 12_eco netlists
   PASS bench repairs: abort_last_chunk, synth netlist, 23 s, build/checks/repairs/abort_last_chunk-synth.log
   PASS bench repairs: full_load_misaligned, synth netlist, 13 s, build/checks/repairs/full_load_misaligned-synth.log
   PASS bench repairs: abort_reflush, synth netlist, 2 s, build/checks/repairs/abort_reflush-synth.log
   PASS bench repairs: abort_last_chunk, layout netlist, 9 s, build/checks/repairs/abort_last_chunk-layout.log
   PASS bench repairs: full_load_misaligned, layout netlist, 7 s, build/checks/repairs/full_load_misaligned-layout.log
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
   PASS ir VDD: 2.24% at 1.25 times full load (at most 3.00%, 2.4% at full load)
   PASS ir VSS: 2.29% at 1.25 times full load (at most 3.00%, 2.4% at full load)

``make ir-map`` first failed, because the sign-off run's IR maps did not yet exist (``FAIL ir-map: no build/signoff/full/ir/VDD.voltage.csv``), and passed once ``ir`` had run; the list gives that second run. ``make gate-enables``: +317.8 ps at least over the 15 root and stage gates.
