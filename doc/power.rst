Archivolt-DRU power
===================

Power in ``dru`` follows its clocks.
The core tree feeds three root clock gates (``u_read_clock_gate``, ``u_write_clock_gate`` and ``u_control_clock_gate``), each enabled from a register while its group of units is busy or a valid arrives at its inputs.
Below them, twelve stage gates stop the data banks of each pipeline stage, and the held unit as a whole, in every cycle in which they cannot load.
Below both, gates that synthesis infers from register enables clock groups of about seven flip-flops, and an SRAM is enabled only in a cycle in which it is read or written.
The workloads and their limits are given in Archivolt-DRU specification, section Power.

Measurement
-----------

Each workload is a run of the testbench on the netlist of the final layout, with the kit's RVT cell models standing in for every Vt.
The run prints the start and end of its measurement window, and a second run records the activity of every net of ``dru`` over that window.
Power is then computed at TT with the LVT and SLVT libraries, the parasitics extracted at the routing stage and propagated clocks, with each net's simulated toggle rate and duty set on all of its pins.
The cell models switch without delay, so glitches are not counted.

Standard-cell power is every cell but the SRAMs.
The clock tree is the buffers and gates whose outputs carry only clocks, and the clock nets that they drive, up to the clock pins of the flip-flops and SRAMs.
The flip-flops' own power on clock edges counts under registers.
The check fails when a workload's testbench run fails, when less than 95% of pins have simulated activity, when any net lacks an activity record, when the clock tree's parts do not add up to the timer's clock group, or when the workloads were measured on different layouts.

Results
-------

The figures below are from the final layout of release 1.5 (stage ``12_eco``, as built by the release run ``release-5`` from commit e5ae076), measured by ``make power LAYOUT_STAGE=12_eco`` on commit 71d9ffb, in mW.

.. csv-table::
   :header: "Workload", "Window (ns)", "Registers", "Logic", "Clock buffers", "Clock gates", "Clock nets", "Clock tree", "Standard cells"
   :delim: |

   full load | 860 to 5,568 | 13.62 | 12.78 | 2.81 | 2.20 | 6.62 | 11.63 | 38.03
   quarter load | 1,266 to 9,112 | 4.07 | 3.97 | 1.46 | 0.99 | 2.84 | 5.30 | 13.34
   idle | 135 to 6,159 | 0.18 | 0.10 | 0.23 | 0.08 | 0.31 | 0.61 | 0.89

In every workload 98.4% of the pins have simulated activity, and every net has a record.

.. csv-table::
   :header: "Ratio of standard-cell power", "Measured", "Limit", "Result", "Release 1.0"
   :delim: |

   idle to full load | 2.3% | at most 15% | met | 2.6%
   quarter load to full load | 35.1% | at most 40% | met | 48.2%

Release 1.0 missed the quarter-load ratio because its three root gates passed every edge at quarter load, and the tree below them with the clock pins of the inferred gates switched at the full rate, 10.68 of 18.62 mW.
The stage gates of release 1.1 stop most of that tree, and the clock tree at quarter load fell from 10.68 to 5.19 mW, and to 5.15 mW in release 1.2.
Release 1.2 has 3,747 fewer delay cells, most of them on scan links, and 129 lockup latches, which switch with their flip-flops in every workload; full-load power fell from 39.68 to 39.04 mW.
Release 1.3 has 627 fewer delay cells than release 1.2, 26 more lockup latches, 28 launch delay buffers and resized SRAM clock feeds, and its full-load power was 39.13 mW (+0.09 mW), with the quarter-load and idle ratios unchanged at 33.3% and 2.2%.
Release 1.5 has 21,944 flip-flops against release 1.3's 20,617, and a tree built for its own netlist with 274 buffers below the root gates against 306 and 563 below the stage gates against 601.
Its clock tree takes 11.63 mW at full load against 13.03 mW, and standard cells 38.03 mW against 39.13 mW.
At quarter load the tree and the registers take slightly more than in release 1.3, so the quarter-load ratio rose from 33.3% to 35.1%.
Each cell of the tree is counted below under the nearest gate above it.
The power of a cell includes the switching of the net that it drives.

.. csv-table:: Clock tree by level, release 1.5
   :header: "Level", "Cells", "Full load", "Quarter load", "Idle"
   :delim: |

   buffers above the root gates | 60 | 0.42 | 0.42 | 0.42
   root gates | 3 | 0.01 | 0.01 | 0.00
   buffers below the root gates | 274 | 2.33 | 2.33 | 0.11
   stage gates | 12 | 0.12 | 0.04 | 0.00
   buffers below the stage gates | 563 | 4.66 | 1.07 | 0.00
   inferred gates | 3,226 | 3.80 | 1.35 | 0.08
   buffers below the inferred gates | 70 | 0.30 | 0.07 | 0.00

At quarter load the roots stay open while any read, write or translation is outstanding, so the 274 buffers below them switch on every edge and are the largest part left.
At idle only the control root opens, for four cycles on each status read, which the own check ``make bench-idle-gates`` holds to its bound on the RTL and both netlists.
The two attempts that led to the stage gates of release 1.1 are recorded in the run records of power attempts 1 and 2.

SRAM estimates
--------------

Every SRAM figure is an estimate, because the macros have typical views only and no measured power.
Two estimates are given.
The first is the macros' typical views, which charge a fixed energy on every clock edge whatever the enable, so it follows each macro's clock, which runs while the gate above it is open.
The second takes the specification's figures for an SRAM accessed in every cycle (4 mW for a single-port and 5 mW for a two-port macro) and scales each by the share of cycles in which the simulation had it enabled, the mean of read and write enables for a two-port macro.
The totals take the second.

.. csv-table::
   :header: "Workload", "Standard cells", "SRAM, typical views (estimate)", "SRAM, per-macro figures (estimate)", "Total (estimate)"
   :delim: |

   full load | 38.03 | 37.08 | 16.36 | 54.39
   quarter load | 13.34 | 33.26 | 4.11 | 17.45
   idle | 0.89 | 5.89 | 0.00 | 0.89

.. csv-table::
   :header: "Macros", "Figure (mW)", "Enabled share, full load", "Quarter load", "Idle"
   :delim: |

   ``u_stage_0`` to ``u_stage_3``, each | 4 | 1.000 | 0.250 | 0
   ``u_desc_cache`` | 4 | 0.040 | 0.015 | 0
   ``u_held_data_lo`` | 4 | 0.031 | 0.008 | 0
   ``u_held_data_hi`` | 4 | 0 | 0 | 0
   ``u_held_mask`` | 5 | 0.015 | 0.004 | 0
   ``u_ckpt_count``, ``u_ckpt_dptr``, ``u_ckpt_poff``, each | 5 | 0 | 0 | 0

The IR analysis counts every macro as accessed in every cycle, 48 mW in all.

Clock gating
------------

Gating is counted on the routed layout by walking back from each flip-flop's clock pin through buffers and inverters to the first clock gate.

.. csv-table::
   :header: "Item", "Routed layout", "Limit"
   :delim: |

   flip-flops | 21,944 |
   behind a clock gate | 21,901 (99.8%) | at least 90%
   clock gates | 3,241, none with its enable tied high |

The 43 flip-flops on a free clock are the reset and handshake synchronizers (12), registers of the control unit in both domains (16), registers of the descriptor intake (11) and the four registers at the top level that hold the enables of the root gates and of the held unit's gate.
They are the logic that idle leaves clocked.
The SRAM models flag any cycle in which a macro is enabled with neither a read nor a write, in every testbench run.

Vt mix
------

Taps, fillers and the SRAMs are left out of the count.

.. csv-table::
   :header: "Vt", "Placed layout", "Routed layout"
   :delim: |

   SLVT | 4,529 (5.9%) | 4,408 (5.6%)
   LVT | 72,186 | 74,737
   all standard cells | 76,715 | 79,145

The limit is at most 32% SLVT.
The placed figures are from the repair stage after placement (``8_repair``) of the same layout.

Runs
----

.. csv-table::
   :header: "Figures", "Command", "Commit"
   :delim: |

   workload power, clock tree, SRAM estimates and ratios | ``make power LAYOUT_STAGE=12_eco``, also run by ``make signoff`` | 71d9ffb (layout of e5ae076 from the release run ``release-5``)
   clock gating | ``make check-gating LAYOUT_STAGE=12_eco``, run by ``make signoff`` | 71d9ffb (layout of e5ae076 from the release run ``release-5``)
   Vt mix, routed | ``make check-vt LAYOUT_STAGE=12_eco`` | 71d9ffb (layout of e5ae076 from the release run ``release-5``)
   Vt mix, placed | ``make check-vt`` (``8_repair``) | 71d9ffb (layout of e5ae076 from the release run ``release-5``)

``LAYOUT_STAGE`` names the layout that these targets read; ``make signoff`` sets it to the final stage, ``12_eco``.
``make power`` takes about 25 minutes, most of it in the three power computations (453 to 502 s each).
