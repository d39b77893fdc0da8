# Archivolt-DRU

Archivolt-DRU is the fault-tolerant DMA restart unit of a shared-virtual-memory storage and network accelerator, one per x16 host port.
It takes descriptors for 16 streams on a 256-bit link, cuts every transfer at 4 KB page boundaries, translates each page through the shared translation cache, and moves the data from a 512-bit AXI4 read channel through a byte aligner to a 512-bit AXI4 write channel at one 64-byte line per core cycle.
A translation fault pauses its stream at a checkpoint and raises a page request to firmware; the stream resumes at its checkpointed byte once firmware writes RESUME.
The block is flat, in ASAP7, with a 1.06 GHz core clock and a 500 MHz AHB-Lite control port.

<img src="doc/layout_routed.png" width="360" alt="routed layout: M1 of the cells in grey, the eleven macros black, the 2 um M9 supply straps drawn hollow over them">

The picture is the routed layout after the ECO stage, drawn from the GDS of commit 68f883d's build, which lacks only the ECO's 163 port hold cells of the release (`make picture-routed`): the cells' M1 in grey, the macros (which have no layout in the kit) in black, and the M9 supply straps as hollow green bands.
`doc/ir_map.png` is the IR map at 1.25 times full load and `doc/congestion.png` the global route congestion of the placement.

## Status

The release run gives **SIGNOFF PASS**: `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit 7320a6f rebuilt the block from synthesis to GDS and the hand-off views, and `signoff run signoff/dru.toml --release` passed all 30 checks that apply (record in `runs/release-1.rst`).
Two targets that the sign-off command does not judge are still missed and stand open in `signoff/pending`: the quarter-load power ratio and the timing models' agreement with the flat block at one port.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, func, SS, routed and extracted | WNS >= 0 | +21.5 ps | `release-1`, 7320a6f |
| Hold, func, SS and FF | >= 0 | +7.0 ps at SS, +0.9 ps at FF | `release-1`, 7320a6f |
| Setup / hold, shift, SS / FF | >= 0 | +565 / +0.9 ps | `release-1`, 7320a6f |
| Clock skew, port skew, clock-pin slew | port skew 47 ps, slew 60 ps | passes (`clocks`, 16 of 16) | `release-1`, 7320a6f |
| Router violations, DRC, LVS | 0 | 0, pass, pass | `release-1`, 7320a6f |
| Global route overflow, signals on M2 to M7 | 0 | 0 (`routing`, 6 of 6) | `release-1`, 7320a6f |
| Static IR drop at full load (3% at 1.25 times) | 2.4% per rail | 1.80% VDD, 1.84% VSS (2.25% and 2.30% at 1.25 times) | `record-1` and `make ir-map`, 33a3115 |
| Die area | at most 45,900 um2 | 45,891 um2 (181.008 by 253.53 um, frozen) | `release-1`, 7320a6f |
| Cells | about 50,000 | 67,284 synthesized, 76,656 routed | `release-1`, 7320a6f |
| SLVT share of cells | at most 32% | 3.0% routed | `make check-vt`, 33a3115 |
| Flip-flops behind clock gates | at least 90% | 99.8% of 20,616 | `make check-gating`, 33a3115 |
| Utilization at floorplan | 50% | 50.0% | `make check-floorplan`, CI of 33a3115 |
| Cycles per 4 KB page at full load | at most 66 | 66 | bench `+test=full_load`, `release-1`, 7320a6f |
| Fault response to page request | 5 cycles | 4 | bench `+test=faults`, 68f883d |
| Bench runs passing, RTL and netlists | 12 of 12 | 12 of 12 on RTL, synthesized and routed netlists | `release-1`, 7320a6f |
| Line and branch coverage | 90% | 99.6%, 99.5% | CI of 33a3115 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 18 | `release-1`, 7320a6f |
| Macro enables in idle | none | 0 on all eleven macros | bench `+test=idle`, afff0d8 |
| Full-load power | none | 118.6 mW, of which about 87 mW SRAM (estimate) | `record-1`, 33a3115 |
| Idle standard-cell power | at most 15% of full load | 2.6% (1.02 of 38.6 mW) | `make power`, 33a3115 |
| Quarter-load standard-cell power | at most 40% of full load | **48.2% (18.6 of 38.6 mW), open** | `make power`, 33a3115 |
| No control output unknown after reset | none | none | `make check-reset-x`, 33a3115 |
| Scan shift through all 16 chains | all | all | `make check-scan`, 33a3115 |
| Timing models against the flat block | 2 ps | **5.18 ps at `prq_ready` input setup, open**; every other arc within 0.7 ps | `make handoff`, c86d76b |

The workload power is measured at TT on the routed netlist with extracted parasitics and the clock tree (doc/power.rst).
Sign-off's power and IR drop add each macro's locked figure (4 mW single-port, 5 mW two-port) to its Liberty view's own power, so they count about 87 mW of SRAM against the 48 mW of the figures alone; that is left as it is, and every SRAM-based figure is an estimate, since the macros have typical-only views.
The block is flat, so flat timing across a hierarchy does not apply.
RTL freeze was declared at commit 2bce457, and each later RTL change is listed with its failing test in `runs/rtl-freeze.rst`.

## Release 1.0

The block moves 16 streams of DMA at one 64-byte line per 1.06 GHz cycle, survives translation faults by checkpoint, page request and resume, and keeps writes to one line in order across streams.
Its figures against the requirements are in the table above: timing closed in both modes at SS, TT and FF with 5% OCV, IR drop within the limit with a grid designed from a current budget, 66 cycles a page, and idle power at 2.6% of full load.

Delivered, all rebuilt by `make signoff` from a clean checkout:
- the RTL, testbench, reference and protocol models, constraints of the `func` and `shift` modes, and the flow from synthesis through the ECO stage;
- the hand-off views in `build/handoff/` (`make handoff`): routed netlists with and without physical cells, DEF, database and GDS, SPEF at SS, TT and FF, the SDC of each mode and corner, and the abstract LEF and Liberty models at SS, TT and FF, which are also committed under `views/`; `doc/handoff.rst` is their manifest;
- the reports: `doc/power.rst` (the three workloads), `doc/ir.rst` (IR map at 1.25 times full load), `doc/integration.rst` (clocks, resets, budgets, pin sides, bump array, scan chains and what the integrator provides).

Known limits:
- Quarter-load standard-cell power is 48.2% of full load against 40%, because the three root clock gates stay open for a whole transfer; the fix (root enables that follow the cycles in which a line moves) was not made.
- The Liberty models are 5.18 ps optimistic at `prq_ready` input setup at SS against the flat block; the integrator should time that input flat or with that margin.
- The block has about 67,300 cells at the lowest accepted stream count, 35% over the planned 50,000.
- SRAM power and the timing of SRAM paths rest on typical-only views and are estimates.
- The record in `runs/signoff.csv` holds the figures of the run before the ECO's port hold cells (hold -3.0 ps at SS); the release run's figures lie within its 2% band.

## Build and test

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks, synthesis through placement and timing repair with the flow's own checks in both modes, equivalence of the placed netlist with the RTL, the sign-off command's early run on the placed design, and the project's own checks (floorplan and scan targets, clock gating, Vt mix, four-state reset, scan shift, SRAM enables, power table, IR map and views), each with the bad input it must reject.
CI of commit 33a3115 took 47 minutes on a clean checkout, 14 of them for mutants.

`make signoff` rebuilds everything from synthesis to GDS and the hand-off views, runs every check of the sign-off command (`SIGNOFF_FLAGS=--release` for the release bars, `--record` in a run of its own), and then the own checks on the final layout.
On a clean checkout of 7320a6f it took 14 minutes for synthesis, layout, GDS and views and 84 minutes for the sign-off command at `-j 6`, and the machine's memory in use peaked at 25.6 GB; the own checks after it take about 20 minutes more.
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
