# Archivolt-DRU

Archivolt-DRU is the fault-tolerant DMA restart unit of a shared-virtual-memory storage and network accelerator, one per x16 host port.
It takes descriptors for 16 streams on a 256-bit link, cuts every transfer at 4 KB page boundaries, translates each page through the shared translation cache, and moves the data from a 512-bit AXI4 read channel through a byte aligner to a 512-bit AXI4 write channel at one 64-byte line per core cycle.
A translation fault pauses its stream at a checkpoint and raises a page request to firmware; the stream resumes at its checkpointed byte once firmware writes RESUME.
The block is flat, in ASAP7, with a 1.06 GHz core clock and a 500 MHz AHB-Lite control port.

<img src="doc/layout_routed.png" width="360" alt="routed layout: M1 of the cells in grey, the eleven macros black, the 2 um M9 supply straps drawn hollow over them">

The picture is the final layout of release 1.5, the one that record run 10 signed off, drawn from its GDS (`make picture-routed`): the cells' M1 in grey, the macros (which have no layout in the kit) in black, and the M9 supply straps as hollow green bands.
`doc/ir_map.png` is the IR map at 1.25 times full load and `doc/congestion.png` the global route congestion of the placement.

## Status

Release 1.5 (release commit e5ae076) mends full load of unchained misaligned 4 KB pages and restores the 33-cycle wait of a priority line for the write port (section Release 1.5) in a new layout, whose whole `--record` run of the sign-off command, `make signoff SIGNOFF_FLAGS=--record` (record run 10, `runs/record-10.rst`) on the layout of commit f5451a8, ended **SIGNOFF PASS** with 29 checks passed; its figures are the record of the release commit, and the table below is release 1.5's.
The release run of release 1.5, `make signoff SIGNOFF_FLAGS="--release -j 8"` on a clean checkout of e5ae076 with an empty build folder (`release-5`, `runs/release-5.rst`), ended **SIGNOFF PASS** with the release bars and the record met 22 of 22, in 13,754 s for the sign-off command; its layout came out the same byte for byte as record run 10's. The release run of release 1.4 was not made.
The commits after release 1.5 change no RTL, constraint or flow input. The interface specification states when a shared source line is read again (section Data movement). The own check `make bench-idle-gates` holds the root clock gates at idle and catches mutant survivors 14 and 90 (`runs/mutants.rst`). `make bench-latency` runs the quarter-load test at the least latencies too, for which that test takes the latency plusargs; its default run is unchanged, and the sign-off bench (`make ci-bench`) passes on d60b257. `doc/power.rst` and `doc/ir.rst` give release 1.5's figures.
The commits that `runs/follow-15.rst`, `runs/record-9.rst` and `runs/far-load-15.rst` name were on a branch that is not in this repository; their work came here as commit 07aca90.
Open in `signoff/pending`, none judged by the sign-off command: the release run of release 1.4; the mean clock arrival 18.3 ps above release 1.2's against the design review's 3 ps (`clock-reference`); the cell count; release 1.3's port and SRAM hold cell bars and its tree bars (`tree-balance`); the register crossings that keep their hold cells (`routed-crossings`); TT timing not run for tree attempts 2 to 5 (`attempt-tt`); the block's +2.7 ps hold margin at FF against the 4 to 6 ps that flat timing at a top has taken (`flat-top-hold`); a root gate enable one edge late, which no least-latency run catches (`bench-least-latency`); four surviving mutants of the sign-off check, two of which the own idle gate check catches (`mutant-survivors`); and the end of the mixed test at other seeds (`mixed-held-end`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, func, SS, routed and extracted | WNS >= 0 | +69.5 ps | `record-10`, e5ae076 |
| Hold, func, SS and FF | >= 0 | +5.8 ps at SS, +2.7 ps at FF | `record-10`, e5ae076 |
| Setup / hold, shift, SS / FF | >= 0 | +487 / +2.7 ps | `record-10`, e5ae076 |
| Clock skew, port skew, clock-pin slew | port skew 47 ps, slew 60 ps | passes (`clocks`, 16 of 16); the flow's ECO report reads 59.9 ps worst slew at a register clock pin | `record-10`, e5ae076 |
| Gate enables, setup at SS | >= 0 | +317.8 ps at least, 15 root and stage gates | `make gate-enables` on the build of `record-10` |
| Router violations, DRC, LVS | 0 | 0, pass, pass | `record-10`, e5ae076 |
| Static IR drop at full load (3% at 1.25 times) | 2.4% per rail | 1.79% VDD, 1.83% VSS (2.24% and 2.29% at 1.25 times) | `record-10`, e5ae076 and `make ir-map` |
| Die area | at most 45,900 um2 | 45,891 um2 (181.008 by 253.53 um, frozen) | `record-10`, e5ae076 |
| Cells | about 50,000 | **70,850 synthesized, 79,145 routed, open** | `record-10`, e5ae076, `make cell-account` |
| Hold cells, all / port / SRAM / scan / register (release 1.3 bars) | 974 / 674 / 100 / 50 / 150 | 955 / **697** / **144** / 6 / 108, none that reaches no end | `make hold-cells`, `record-10`, e5ae076 |
| Lockup latches, core chain lengths | listed, at most 200; within a few flops | 117, listed in `signoff/dru.toml`; 1,455 to 1,456 | `make check-chains`, `record-10`, e5ae076 |
| SLVT share of cells | at most 32% | 5.6% routed | `make check-vt`, `record-10`, e5ae076 |
| Flip-flops behind clock gates | at least 90% | 99.8% of 21,944 | `make check-gating`, `record-10`, e5ae076 |
| Utilization at floorplan | 50% (the check allows 2% either way) | 51.6% | `make check-floorplan` on the placement of fe19d29 |
| Cycles per 4 KB page at full load | at most 66 | 66 | bench `+test=full_load`, `record-10`, e5ae076 |
| Cycles per 4 KB page, unchained misaligned pages | at most 66.0 | 65.09 at 16 streams, 65.09 at 32; 65.53 / 65.55 with source and destination 1 to 63 bytes apart | `make bench-repairs` (`+test=full_load_misaligned`, `+test=full_load_near`), fe19d29 |
| Priority line wait for the write port | at most 33 cycles | at most 17 later full lines written ahead of a partial line, against the bound of 17 that the 33 cycles give in that run | `make bench-repairs` (`+test=prio_wait`), fe19d29 |
| ABORT against a last chunk, ABORT with a waiting error request | passes | passes on the RTL at 16 and 32 streams and on the synthesized and routed netlists | `make bench-repairs`, `make bench-repairs-netlist`, `record-10`, e5ae076 |
| Fault response to page request | 5 cycles | 4 | bench `+test=faults`, `record-10`, e5ae076 |
| Bench runs passing, RTL and netlists | 12 of 12 | 12 of 12 on RTL, synthesized and routed netlists | `record-10`, e5ae076 |
| Least-latency runs, RTL and netlists | passes | passes on all three, full load (65.00 cycles per 4 KB) and quarter load (260.00) | `make bench-latency` on d60b257 with release 1.5's layout |
| Line and branch coverage | 90% | passes (`coverage`, 3 of 3 items) | `record-10`, e5ae076 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 19 (`mutants`, 2 of 2); survivors 14 and 90 are caught by the own check `make bench-idle-gates` | `record-10`, e5ae076; `make bench-idle-gates-case`, ab3b464 |
| Root clock gates at idle | read and write roots shut, the control root open only for register accesses | read and write roots 0, control root 608 of 6,422 cycles for 152 status reads (bound 912) on RTL, synthesized and routed netlists | `make bench-idle-gates` on ab3b464 with release 1.5's layout |
| Macro enables in idle | none | 0 on all eleven macros | bench `+test=idle`, `record-10`, e5ae076 |
| Full-load power | none | 112.07 mW (estimate: sign-off adds each macro's locked figure); `make power`: 38.03 mW standard cells and about 16.4 mW SRAM by enabled share (estimate) | `record-10`, e5ae076 |
| Idle standard-cell power | at most 15% of full load | 2.3% (0.89 of 38.03 mW) | `make power`, `record-10`, e5ae076 |
| Quarter-load standard-cell power | at most 40% of full load | 35.1% (13.34 of 38.03 mW) | `make power`, `record-10`, e5ae076 |
| No control output unknown after reset | none | none | `make check-reset-x`, `record-10`, e5ae076 |
| Scan shift through all 16 chains, latches included | all | all | `make check-scan`, `record-10`, e5ae076 |
| Timing models against the flat block | 2 ps | within 0.58 ps at every arc and corner | `make handoff`, `record-10`, e5ae076 |

The workload power is measured at TT on the final netlist with extracted parasitics and the clock tree (doc/power.rst).
Sign-off's power and IR drop add each macro's locked figure (4 mW single-port, 5 mW two-port) to its Liberty view's own power, so they count about 87 mW of SRAM against the 48 mW of the figures alone; that is left as it is, and every SRAM-based figure is an estimate, since the macros have typical-only views.
The block is flat, so flat timing across a hierarchy does not apply.
RTL freeze was declared at commit 2bce457, and each later RTL change is listed with its reason in `runs/rtl-freeze.rst`.

## Release 1.5

Release 1.5 mends full load of unchained misaligned 4 KB pages, which release 1.4 left at 66.32 cycles a page against 66, and restores the 33-cycle wait of a priority line for the write port, which release 1.4 had eased to 95 cycles, in one RTL change and one new layout.
The function and interface are those of release 1.4 but for these, and the outline, macros, grid, clocks, constraints and every limit of the requirements are unchanged; the pin placer moves the pins within their edges and regions for the new netlist.

What changed:
- Following chunks (`runs/follow-15.rst`): the splitter forms a stream's next chunk at once after a chunk that ends at a page end of one side inside a line of the other, read issue does not read the shared source line again, and the aligner joins the shared destination line and sends it whole. A misaligned page then needs 65 R beats, not 66. Full load of unchained pages at scattered misaligned offsets takes 65.09 cycles per 4 KB at 16 and 32 streams (`+test=full_load_misaligned`) and 65.53 / 65.55 with source and destination 1 to 63 bytes apart (`+test=full_load_near`), against at most 66.
- Priority wait (`runs/prio-29.rst`): write issue forces a line that has waited 16 cycles at the head of the priority queue ahead of the candidate queue whatever that queue holds, so a priority line waits at most 33 cycles for the write port, and the candidate queue has five lines, almost full at four, so that those takes do not stop the aligner at full load. `+test=prio_wait` reads at most 17 later full lines written ahead of a partial line, against its bound of 17 (47 on release 1.4). The candidate slots are read through a multiplexer whose pointer values past the last slot read zero, which equivalence needs.
- The ordering run repeats its held half-line rounds once more, so that every held-line entry holds a half line while another entry writes the other half (`runs/mutants.rst`, section Release 1.5).
- The testbench's page request sink matches a fault request with the oldest unmatched fault of its page after the last match, since a fault beyond a stream's stop byte raises no request; the follow runs (`follow_faults`, `follow_errors`, `follow_abort`, `follow_disable`, `follow_near`) put the following chunks against faults, read errors, ABORT and DISABLE. All 19 runs of `make bench-repairs` pass on the RTL, and `make bench-repairs-case` shows each repair's run fail with the repair taken out.
- The ECO stage gives far loads that `make far-loads` finds within 20 ps of the slew limit, with extracted wire resistance, a buffer at their centre (`flow/far_loads.txt`, `runs/far-load-15.rst`); on this layout one macro input read 324.0 ps, and after its buffer the worst input reads 261.8 ps against 320.
- Six candidate slots were laid out first, and the floorplan check read 52.2% utilization against 50% +- 2%, so the queue has five (`runs/prio-29.rst`).

| Figure | Release 1.4 (516329d, record run 8) | Release 1.5 (e5ae076, record run 10) |
|---|---|---|
| worst setup, `func` SS, sign-off | +62.0 ps | +69.5 ps |
| worst hold, `func` SS / FF, sign-off | +7.6 / +2.1 ps | +5.8 / +2.7 ps |
| worst hold, `shift` SS / FF, sign-off | +10.6 / +2.1 ps | +6.9 / +2.7 ps |
| cells, synthesized / routed | 69,569 / 78,248 | 70,850 / 79,145 |
| synthesized area, utilization at the floorplan | 22,544 um2, 50.9% | 22,869 um2, 51.6% |
| flip-flops | 21,219 | 21,944 |
| hold cells: port, SRAM, scan, register | 673, 474, 4, 423 | 697, 144, 6, 108 |
| hold cells in all | 1,574 | 955 |
| lockup latches | 122 | 117 |
| mean core flip-flop arrival, late SS / early FF | 349.9 / 176.1 ps | 393.6 / 197.3 ps |
| SLVT share | 5.7% | 5.6% |
| full-load standard-cell power | 39.02 mW | 38.03 mW |
| quarter load | 13.08 mW (33.5%) | 13.34 mW (35.1%) |
| idle | 0.92 mW (2.4%) | 0.89 mW (2.3%) |
| static IR drop, sign-off | 1.80% VDD, 1.84% VSS | 1.79% VDD, 1.83% VSS |
| full load, chained 4 KB pages (`full_load`) | 66 (65.99) | 66 (65.00) |
| full load, unchained misaligned 4 KB pages, 16 / 32 streams | 66.32 / 66.28 | 65.09 / 65.09 |
| later full lines written ahead of a priority line (`prio_wait`) | 47 | 17 (bound 17) |

The tree stage builds a new tree for the new netlist. Its mean arrival rose by 44 ps at SS and 21 ps at FF over release 1.4's, 18 and 8 ps above release 1.2's, which the design review's row DR25 held within 3 ps (open as `clock-reference`; the integration notes and the timing models give the new arrivals).
The hold cells at SRAM inputs and on register paths fell from 474 and 423 to 144 and 108, and the port cells rose from 673 to 697, so release 1.3's bars on all cells, scan and register cells are met and those on port and SRAM cells are not (`tree-balance`).
No tree attempt was made for release 1.5, whose one layout run is the released one.
The views, the hand-off manifest (`doc/handoff.rst`), the power and IR documents, the IR map, the pictures and the integration notes are at release 1.5's layout.

The record run (`runs/record-10.rst`) is `make signoff SIGNOFF_FLAGS=--record` on the layout of commit f5451a8 (the flow of fe19d29); it ended SIGNOFF PASS and its figures are the record of the release commit e5ae076.
The release run on a clean checkout of e5ae076 with an empty build folder (`release-5`, `runs/release-5.rst`) ended SIGNOFF PASS with the release bars, 30 checks passed and the record met 22 of 22.
The far-load list of release 1.5's first layout stays as `runs/far-load-15-loads.txt`, which the ECO stage read as `flow/far_loads.txt` at commit 07aca90; the final layout buffers one macro input of its own instead.

## Release 1.4

Release 1.4 mends three defects of the RTL that were found at the ports, in one change and one new layout.
The function and interface are those of release 1.3 but for the repairs, and the outline, macros, grid, clocks, constraints and every limit of the requirements are unchanged; the pins stay on their edges and regions, and the pin placer moves them within those regions for the new netlist.

What changed:
- An ABORT no longer loses to the pop of a chunk that the chunk table issued in the ABORT's cycle or the next: while a stream is ABORTING its queue takes no advance, so the queue reads empty with head `desc_id` 0 after ABORTING and only descriptors accepted after the ABORT run after the next ENABLE (`+test=abort_last_chunk`).
- An ABORTING stream flushes once at the ABORT and once more only if a chunk of it was in flight, so a stream held in ABORTING by its waiting error page request no longer flushes itself every six cycles, and STREAM_STATUS bit 12 clears once its lines are written (`+test=abort_reflush`).
- The aligner's join stage has a held line register beside its pending line, so a source line is taken whenever its lines fit, and write issue forces a waiting priority line ahead of the candidates only while they hold at most one line, or after 47 cycles; a priority line now waits at most 95 cycles for the write port. Full load of unchained 4 KB descriptors at scattered misaligned offsets went from 67.15 to 66.32 cycles per 4 KB at 16 streams and from 67.03 to 66.28 at 32 (`+test=full_load_misaligned`), which is still above 66.0 and is open as `full-load-misaligned`.
- The three runs are outside the sign-off bench, which takes twelve runs at most: `make bench-repairs` runs them on the RTL at 16 and 32 streams, `make bench-repairs-netlist` on the synthesized and final netlists, and `make bench-repairs-case` shows the first and third fail with their repair taken out. Each failed on the RTL before the mends (`runs/repairs-14.rst`).

| Figure | Release 1.3 (258841d) | Release 1.4 (516329d, record run 8) |
|---|---|---|
| worst setup, `func` SS, sign-off | +74.3 ps | +62.0 ps |
| worst hold, `func` SS / FF, sign-off | +4.1 / +2.1 ps | +7.6 / +2.1 ps |
| worst hold, `shift` SS / FF, sign-off | +9.7 / +2.1 ps | +10.6 / +2.1 ps |
| cells, synthesized / routed | 67,318 / 75,854 | 69,569 / 78,248 |
| flip-flops | 20,617 | 21,219 |
| hold cells: port, SRAM, scan, register | 678, 140, 6, 116 | 673, 474, 4, 423 |
| hold cells in all | 940 | 1,574 |
| lockup latches | 155 | 122 |
| mean core flip-flop arrival, late SS / early FF | 376.4 / 190.3 ps | 349.9 / 176.1 ps |
| SLVT share | 6.3% | 5.7% |
| full-load standard-cell power | 39.13 mW | 39.02 mW |
| quarter load | 13.05 mW (33.3%) | 13.08 mW (33.5%) |
| idle | 0.88 mW (2.2%) | 0.92 mW (2.4%) |
| static IR drop, sign-off | 1.80% VDD, 1.83% VSS | 1.80% VDD, 1.84% VSS |
| full load, chained 4 KB pages (`full_load`) | 66 (65.99) | 66 (65.99) |
| full load, unchained misaligned 4 KB pages, 16 / 32 streams | 67.15 / 67.03 (RTL before the mends) | 66.32 / 66.28 |

The tree stage builds a new tree for the new netlist, and its outcome differs from release 1.3's: the mean arrival fell by 26 ps at SS and 14 ps at FF, which the design review's row DR25 held within 3 ps of release 1.2's (open as `clock-reference`; the integration notes and the timing models give the new arrivals), and the hold cells at SRAM inputs and on register paths rose from 140 and 116 to 474 and 423, above release 1.3's own bars of 100 and 150 (`tree-balance`).
On this tree the clock pins of the three checkpoint macros arrive 13 to 21 ps after their earliest driving flip-flops at FF and that of the first staging macro 19 ps after (release 1.3: 2 to 6 ps before, and 8 ps after; the tree reports of the final layouts), so their inputs take the added SRAM hold cells; the rise on register paths was not traced to its gate trees.
No tree attempt was made for release 1.4, whose one layout run is the released one.
Release 1.4's power and IR figures are those above and in `runs/record-8.rst`.

The record run (`runs/record-8.rst`) is `make signoff SIGNOFF_FLAGS=--record` on the layout of commit 2cd8a91; it ended SIGNOFF PASS and its figures are the record of the release commit 516329d.
The release run, `make signoff SIGNOFF_FLAGS="--release -j 8"` on a clean checkout of 516329d with an empty build folder, was not made, and `release-1.4-runs` in `signoff/pending` keeps it open.

Attempt and trial patches stay in `runs/` outside the build and CI, each applied at the commit that `runs/runs.rst` names beside it: the scan attempt `runs/scan-12-3-tree.diff` at 7aeb6a5, the tree attempts `runs/tree-13-1-cts.diff` to `runs/tree-13-5-cts.diff` at 2407c86, 2cdf35f and be4e062, and the aligner trial `runs/align-14-1-queue.diff` at 34df74f. Release 1.4's layout needs none of them, and no ECO script or metal change of an earlier layout stands outside the flow.

## Release 1.3

Release 1.3 recovers the hold cells that release 1.2 put at SRAM inputs and on register paths between gate trees, by a tree stage that feeds the SRAM clocks from higher in their trees and delays the clocks of small launching gates.
The RTL, the function, the interface, the outline, pins, macros, grid, clocks, constraints, chain count and every limit of the requirements are those of release 1.2.

What changed:
- The hold cell count walks back through an input port's buffers as well as through hold cells, so a cell behind a port buffer is a port cell (`make hold-cells-port-case`). Release 1.2's final netlist recounts as 674 port, 720 SRAM, 2 scan and 171 register cells (it was filed as 443, 720, 14 and 390), and release 1.3's bars are on these kinds.
- In the tree stage, before the chain order and any hold repair (doc/plan.rst, section Clock tree): each macro whose inputs miss hold at FF has its clock buffer fed one level higher in its gate's tree, both pins of a two-port macro together; a move that shifts a port register group's mean arrival by more than 0.5 ps has its two feed drivers resized or is taken back (the descriptor cache stays at the leaf level). 28 inferred gates of 16 flip-flops or fewer that launch hold misses get a `BUFx4` in their clock, never at a gate of port registers, and within 0.3 ps of the block's mean arrival. Each step is judged after setup repair against +35 ps at SS, a macro's inputs with their remaining hold misses, and setup is repaired to +40 ps.
- The tree report (`reports/tree_10_cts.rpt`, `reports/tree_12_eco.rpt`) gives the block's mean arrival, the port register groups' offsets, each gate tree's mean, each SRAM clock pin against its drivers, the arrival at each level and the register hold ends by gate trees; `make cell-account` counts the final layout's cells by role (`runs/cell-account.rst`).
- A passing `make signoff` prints no bare FAIL line: each case reports its expected failure as the case passing.

| Figure | Release 1.2 (cccac66) | Release 1.3 (258841d, tree attempt 6; sign-off figures from `release-4`) | Bar |
|---|---|---|---|
| hold cells at input ports | 674 | 678 | at most 674 (**missed**) |
| hold cells at SRAM inputs | 720 | 140 | at most 100 (**missed**) |
| hold cells on scan links | 2 | 6 | at most 50 |
| hold cells on register paths | 171 | 116 | at most 150 |
| hold cells in all | 1,567 | 940 | at most 974 |
| lockup latches | 129 | 155 | at most 200 |
| cells | 76,311 | 75,854 | about 50,000 (open) |
| worst setup, `func` SS, sign-off | +36.3 ps | +74.3 ps | at least +30 ps |
| worst hold, `func` SS / FF, sign-off | +4.8 / +1.8 ps | +4.1 / +2.1 ps | at least 0 |
| worst hold, `shift` SS / FF, sign-off | +10.8 / +1.8 ps | +9.7 / +2.1 ps | at least 0 |
| mean core flip-flop arrival, late SS / early FF | 375.3 / 189.7 ps | 376.4 / 190.3 ps | within 3 ps |
| port register groups' offsets against release 1.2's | - | up to 2.9 ps late, 1.4 ps early | within 1 ps (**missed**) |
| late / early skew | 42 / 31 ps | 48 / 32 ps | - |
| full-load standard-cell power | 39.04 mW | 39.13 mW | - |
| quarter load | 12.99 mW (33.3%) | 13.05 mW (33.3%) | at most 40% |
| idle | 0.85 mW (2.2%) | 0.88 mW (2.2%) | at most 15% |
| static IR drop, sign-off | 1.80% VDD, 1.83% VSS | 1.80% VDD, 1.83% VSS | 2.4% |
| SLVT share | 3.7% | 6.3% | at most 32% |
| timing models against the flat block | within 0.7 ps | within 0.7 ps | 2 ps |

Power moved by 0.09 mW at full load, within the plan's estimate of well under 0.1 mW, and the quarter-load and idle ratios are unchanged.
The SLVT share rose from 3.7% to 6.3% of cells, from the tree stage's setup repair to +40 ps.

Six attempts are recorded in `runs/tree-13-1.rst` to `runs/tree-13-6.rst`, each with what the next one changes; the sixth is the layout of release 1.3.
Three bars are missed after them, and the `tree-balance` row of `signoff/pending` keeps them open: 140 SRAM-input cells, 93 of them at the descriptor cache, whose feed one level up delays the descriptor intake registers by 1.4 ps or more even with its drivers resized; 678 port cells against 674; and the port register groups' offsets, which move by up to 2.9 ps late and 1.4 ps early, although the tree stage moves none by more than 0.5 ps, because the gate trees' mean arrivals differ by 2 to 8 ps between routings of one tree.

The record run of release 1.3 first failed only on the time-out of the timing audit of `func` at SS (`runs/record-5.rst`), which on release 1.2's layout had taken 57 and 58 minutes against the same 60 minutes; `signoff/dru.toml` now sets `patience = 8` (160 minutes). With it, record run 7 (`runs/record-7.rst`) ended SIGNOFF PASS, the audit taking about 87 minutes, and its figures are the record of the release commit 258841d; the release run (`runs/release-4.rst`) is `make signoff SIGNOFF_FLAGS="--release -j 8"` on a clean checkout of that commit with an empty build folder.
The hand-off manifest and the IR map of release 1.3 were written by its release run.
A top that times the block flat may read hold at the block's own ends a few picoseconds worse than the block's own margin of about 2 ps at FF (doc/integration.rst, section Views handed over); no top has been timed with it.

Still open, in `signoff/pending`: the cell count, 67,318 synthesized and 75,854 routed against about 50,000 at the lowest accepted stream count, made up as `runs/cell-account.rst` shows.
Mutant 102 of the control draw survives, a weakness of the locked testbench described in `runs/mutants.rst`.
SRAM power and the timing of SRAM paths rest on typical-only views and are estimates.

Release 1.2 stays buildable from its commit: `git checkout cccac66` and `make signoff SIGNOFF_FLAGS="--release -j 8"` gave SIGNOFF PASS on a clean checkout (`runs/release-3.rst`), its timing audit within 3 minutes of the 60-minute time-out that a checkout of cccac66 still has (not run again); so do release 1.1 from f6ae9ab (`runs/release-2.rst`) and release 1.0 from 7320a6f (`runs/release-1.rst`), with `make signoff SIGNOFF_FLAGS=--release`, the command of those releases.

## Release 1.2

Release 1.2 recovers the hold cells of the scan chains.
The RTL, the function, the interface, the outline, pins, macros, grid, clocks and constraints are those of release 1.1, and every target that release 1.1 meets is held.

What changed:
- The chains are stitched again inside the tree stage, once the tree and its SRAM clock buffers stand and before any hold repair, in an order that follows the tree: flops of one leaf net in one run, each chain an open path from its scan-in pin to its scan-out pin priced by wire and by the estimated hold of each step between leaves (doc/plan.rst, section Scan shift). Each link is then judged by the timer at `shift` FF and SS, and the 129 links still under 6 ps take a lockup latch beside their launching flop. Synchronizer pairs stay adjacent on one leaf net, and the stitching stops where a latch would follow a first stage.
- The route and ECO stages take their parasitics from the same extraction as sign-off. The layout tool's own extraction had read hold up to 7.1 ps above sign-off, and the ECO's aim falls from 7 to 2 ps, the worst remaining difference (0.80 ps on four layouts) plus 1 ps (`runs/hold-correlation.rst`). Input port ends are listed in both modes at both corners alone, scan inputs included, and delayed under 4 ps where their setup allows.
- The chain checks pass a latch from D to Q, and on the tree stage and the final layout they add the chain balance and the first-stage rule; hold cells are counted by kind with a kind for cells that reach no end (`make check-chains`, `make hold-cells`, `make scan-report`).

| Figure | Release 1.1 (f6ae9ab) | Release 1.2 (cccac66) |
|---|---|---|
| hold cells: port, SRAM, scan, register | 447, 791, 3,386, 690 | 443, 720, 14, 390 |
| hold cells in all | 5,314 | 1,567 |
| lockup latches | 0 | 129 |
| cells | 79,939 | 76,311 |
| routed wire | 912.5 mm | 930.4 mm |
| hold at FF, sign-off | +4.3 ps | +1.8 ps |
| full-load standard-cell power | 39.68 mW | 39.04 mW |
| quarter load | 13.16 mW (33.2%) | 12.99 mW (33.3%) |
| idle | 0.85 mW (2.1%) | 0.85 mW (2.2%) |

The attempts are recorded in `runs/scan-12-1.rst` (aim 7 ps, 1,952 hold cells) and `runs/scan-12-2.rst` (the release).
A third, which balances the trees at the SRAM clocks and at small launching gates, took a trial layout to 882 hold cells and 75,679 cells with sign-off timing met, but its whole sign-off run was not made, so it is not in this release (`runs/scan-12-3.rst`, `runs/hold-ends-1.1.rst`).
The quarter-load run at the least peer latencies that the release asked for cannot be made, since the locked testbench's quarter-load test takes no latency plusargs, and a capture gate opened one edge late is caught by the full-load least-latency run instead (`make bench-latency-gate-case`).

Still open, in `signoff/pending`: the cell count, 67,318 synthesized and 76,311 routed against about 50,000 at the lowest accepted stream count.
Mutant 102 of the control draw survives, a weakness of the locked testbench described in `runs/mutants.rst`.
SRAM power and the timing of SRAM paths rest on typical-only views and are estimates.

Release 1.1 stays buildable from its commit: `git checkout f6ae9ab` and `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS on a clean checkout (`runs/release-2.rst`), and so does release 1.0 from 7320a6f (`runs/release-1.rst`).

## Release 1.1

Release 1.1 is a power-recovery release.
Quarter-load standard-cell power fell from 48.2% to 33.2% of full load (limit 40%), and the function, interface, outline, pins, macros, grid and every other target are those of release 1.0.

What changed:
- Twelve stage clock gates below the three root gates (doc/plan.rst, section Clock gates). The held unit has its own gate, and the data banks of read staging, the aligner, write issue, read issue, the translation port and the stream table each open from the valid one stage before their load, so that their inferred gates see a clock only in cycles in which they can load.
- Before the tree is built, the root gates are placed beside the `core_clk` pin and the stage gates at the centre of their registers. `reports/clock_gates.rpt` of the tree stage lists each gate's tree.
- The ECO judges input port ends for hold with one corner loaded, as sign-off does, and aims hold at 7 ps.
- The Liberty models are corrected for the output-to-output arcs of adder cells, which the model writer does not follow. `prq_ready` input setup now agrees with the flat block within 0.1 ps, where it was 5.18 ps optimistic.
- The testbench is unchanged. `make bench-latency` runs it at the least peer latencies on RTL and both netlists, since the sign-off bench takes twelve runs at most.

Standard-cell power at TT on the final layout, in mW:

| Workload | Release 1.0 (33a3115) | Release 1.1 (f6ae9ab) |
|---|---|---|
| full load | 38.61 | 39.68 |
| quarter load | 18.62 (48.2%) | 13.16 (33.2%) |
| idle | 1.02 (2.6%) | 0.85 (2.1%) |
| clock tree at quarter load | 10.68 | 5.19 |

Still open, in `signoff/pending`: the cell count, about 67,300 synthesized and 79,900 routed against about 50,000 at the lowest accepted stream count, to which release 1.1 added about 2,000 hold cells.
Mutant 102 of the control draw survives, a weakness of the locked testbench described in `runs/mutants.rst`.
SRAM power and the timing of SRAM paths rest on typical-only views and are estimates.

Release 1.0 stays buildable from its commit: `git checkout 7320a6f` and `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS on a clean checkout (record in `runs/release-1.rst`).
Its open items, quarter-load power at 48.2% and the timing models 5.18 ps optimistic at `prq_ready`, are closed in release 1.1.

## Build and test

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks, synthesis through placement and timing repair with the flow's own checks in both modes, equivalence of the placed netlist with the RTL, the sign-off command's early run on the placed design, and the project's own checks (floorplan and scan targets, the chain checks with lockup latches, clock gating, Vt mix, four-state reset, scan shift, hold cells by kind, the least-latency runs at full and quarter load, the root clock gates at idle, SRAM enables, power table, IR map and views), each with the bad input it must reject, and the tree stage's stitching with a hold aim that no link meets, which must stop before a latch follows a first stage.
`.ci/run` on a clean checkout of commit 1011cd4 with an empty HOME took 97 minutes, 39 of them for the sign-off bench and coverage and 22 for mutants, on a machine that was running a sign-off run at the same time.

`make signoff` rebuilds everything from synthesis to GDS and the hand-off views, runs every check of the sign-off command (`SIGNOFF_FLAGS=--release` for the release bars, `--record` in a run of its own), and then the own checks on the final layout.
On a clean clone of release 1.3 with an empty build folder it took 30 minutes for synthesis, layout, GDS and views (beside the end of another run), and then 140 minutes for the sign-off command at `-j 8`, of which its timing audit of `func` at SS took about 100, before the own checks; the machine's memory in use peaked at 25.4 GB (`runs/release-4.rst`).
On release 1.4's layout the sign-off command took 12,254 s at `-j 8` (3 hours 24 minutes), with memory in use peaking at 29 GB beside a CI run, and its timing audit of `func` at SS took about 155 of the 160 minutes that `patience = 8` gave it (`runs/record-8.rst`). The audit's time depends on the layout, and `signoff/dru.toml` now sets `patience = 12`.
On a clean clone of release 1.5 the layout, GDS and views took 46 minutes and the sign-off command 13,754 s at `-j 8`, its timing audits about 145 minutes, with memory in use peaking at 26.1 GB (`runs/release-5.rst`).
`make place`, `make groute`, `make route`, `make eco` and `make gds` stop at their stage, `make handoff` builds the views, `make power` and `make ir-map` the workload power and IR map, `make model` the protocol models, and `make picture-routed` the picture above.

The project needs the `signoff` command, OpenROAD, Yosys, Verilator and KLayout, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions and steps.
`tools/` holds every tool-specific script and setting; the constraints and layout scripts outside it use OpenROAD's commands.
`build/` is where everything is built, and may be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, power and IR reports, hand-off manifest, review table, models |
| `rtl/` | RTL, one module per file, with `files.f` |
| `model/` | transaction reference model, SRAM behavioural models, protocol models |
| `tb/` | top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one layout script per stage, the ECO stage and the hand-off views |
| `tools/` | synthesis script, tool calls, equivalence job |
| `scripts/` | own checks, power and IR reports, pictures |
| `views/` | committed abstract and timing models, generated by `make views` |
| `signoff/` | sign-off configuration, locked limits, open items |
| `tests/cases/` | bad inputs of the own checks |
| `runs/` | table of runs, their records and `signoff.csv` |
