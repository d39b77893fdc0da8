Archivolt-DRU power
===================

Power in ``dru`` follows its clocks.
The core tree feeds three root clock gates (``u_read_clock_gate``, ``u_write_clock_gate`` and ``u_control_clock_gate``), each enabled from a register while its group of units is busy or a valid arrives at its inputs.
Below them, gates that synthesis infers from register enables clock groups of about seven flip-flops, and an SRAM is enabled only in a cycle in which it is read or written.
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

The figures below are from the final layout (stage ``12_eco``, ``make signoff`` on a clean build of commit 33a3115), in mW.

.. csv-table::
   :header: "Workload", "Window (ns)", "Registers", "Logic", "Clock buffers", "Clock gates", "Clock nets", "Clock tree", "Standard cells"
   :delim: |

   full load | 869 to 5,648 | 13.33 | 12.63 | 2.88 | 2.40 | 7.37 | 12.65 | 38.61
   quarter load | 1,281 to 9,248 | 4.10 | 3.84 | 2.84 | 1.84 | 6.01 | 10.68 | 18.62
   idle | 135 to 6,159 | 0.17 | 0.07 | 0.30 | 0.10 | 0.39 | 0.79 | 1.02

In every workload 98.3% of the pins have simulated activity, and every net has a record.

.. csv-table::
   :header: "Ratio of standard-cell power", "Measured", "Limit", "Result"
   :delim: |

   idle to full load | 2.6% | at most 15% | met
   quarter load to full load | 48.2% | at most 40% | missed

The quarter-load ratio is missed because of the clock tree.
At quarter load the three root gates pass every clock edge, as at full load, since the busy flags that enable them stay high for the whole transfer.
The 494 buffers between the root gates and the gates below them then switch at the full clock rate, as do those gates' clock pins.
On the routing stage's layout these buffers and their nets took 7.0 mW of the tree's 9.8 mW at quarter load, although the register groups behind them load only one cycle in four.
The placed layout without a clock tree gave 29.4%, because its clocks were ideal and its clock power was that of the gates alone.

SRAM estimates
--------------

Every SRAM figure is an estimate, because the macros have typical views only and no measured power.
Two estimates are given.
The first is the macros' typical views, which charge a fixed energy on every clock edge whatever the enable, so it follows each macro's clock, which runs while the root gate of its group is open.
The second takes the specification's figures for an SRAM accessed in every cycle (4 mW for a single-port and 5 mW for a two-port macro) and scales each by the share of cycles in which the simulation had it enabled, the mean of read and write enables for a two-port macro.
The totals take the second.

.. csv-table::
   :header: "Workload", "Standard cells", "SRAM, typical views (estimate)", "SRAM, per-macro figures (estimate)", "Total (estimate)"
   :delim: |

   full load | 38.61 | 44.27 | 16.62 | 55.22
   quarter load | 18.62 | 44.28 | 4.11 | 22.74
   idle | 1.02 | 5.89 | 0.00 | 1.02

.. csv-table::
   :header: "Macros", "Figure (mW)", "Enabled share, full load", "Quarter load", "Idle"
   :delim: |

   ``u_stage_0`` to ``u_stage_3``, each | 4 | 1.000 | 0.250 | 0
   ``u_desc_cache`` | 4 | 0.103 | 0.015 | 0
   ``u_held_data_lo`` | 4 | 0.031 | 0.008 | 0
   ``u_held_data_hi`` | 4 | 0 | 0 | 0
   ``u_held_mask`` | 5 | 0.016 | 0.004 | 0
   ``u_ckpt_count``, ``u_ckpt_dptr``, ``u_ckpt_poff``, each | 5 | 0 | 0 | 0

The IR analysis counts every macro as accessed in every cycle, 48 mW in all.

Clock gating
------------

Gating is counted on the routed layout by walking back from each flip-flop's clock pin through buffers and inverters to the first clock gate.

.. csv-table::
   :header: "Item", "Routed layout", "Limit"
   :delim: |

   flip-flops | 20,616 |
   behind a clock gate | 20,574 (99.8%) | at least 90%
   clock gates | 3,029, none with its enable tied high |

The 42 flip-flops on a free clock are the reset and handshake synchronizers (12), registers of the control unit in both domains (16), registers of the descriptor intake (11) and the three registers at the top level that hold the root gates' enables.
They are the logic that idle leaves clocked.
The SRAM models flag any cycle in which a macro is enabled with neither a read nor a write, in every testbench run.

Vt mix
------

Taps, fillers and the SRAMs are left out of the count.

.. csv-table::
   :header: "Vt", "Placed layout", "Routed layout"
   :delim: |

   SLVT | 7,114 (9.9%) | 2,326 (3.0%)
   LVT | 64,967 | 74,167
   all standard cells | 72,081 | 76,493

The limit is at most 32% SLVT.
The placed figures are from the layout of commit 2116063; repair after placement swaps most SLVT cells back to LVT once timing allows.

Runs
----

.. csv-table::
   :header: "Figures", "Command", "Commit"
   :delim: |

   workload power, clock tree, SRAM estimates and ratios | ``make power LAYOUT_STAGE=12_eco``, run by ``make signoff`` | 33a3115
   clock gating | ``make check-gating LAYOUT_STAGE=12_eco``, run by ``make signoff`` | 33a3115
   Vt mix, routed | ``make check-vt LAYOUT_STAGE=12_eco``, run by ``make signoff`` | 33a3115
   Vt mix, placed | ``make check-vt`` | 2116063

``LAYOUT_STAGE`` names the layout that these targets read; ``make signoff`` sets it to the final stage, ``12_eco``.
``make power`` takes about 16 minutes on four threads, most of it in the three power computations.
