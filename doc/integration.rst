Archivolt-DRU integration
=========================

The ``dru`` block is delivered as a routed ASAP7 hard macro, one per x16 host port.
It contains its own clock trees, reset synchronizers, clock gates, scan chains and power grid up to M9.
Its behaviour at the ports and registers is specified in Archivolt-DRU interface, and its internals in Archivolt-DRU specification.
The views and their checksums are listed in Hand-off views, which ``make handoff`` writes with the views.

Clocks
------

.. csv-table::
   :header: "Port", "``func``", "``shift``", "Setup uncertainty", "Hold uncertainty", "Edge"
   :delim: |

   ``core_clk`` | 943 ps (1.06 GHz) | 10 ns (100 MHz) | 28 ps | 8 ps | middle of the west edge
   ``fabric_clk`` | 2.0 ns (500 MHz) | 10 ns (100 MHz) | 60 ps | 8 ps | south edge, beside the AHB pins

The two clocks are asynchronous and may have any phase relation.
The handshakes between them need B\ :sub:`fc` < T\ :sub:`fabric` + T\ :sub:`core` and B\ :sub:`cf` < T\ :sub:`core` + 2T\ :sub:`fabric`, each less a few tens of picoseconds, where B\ :sub:`fc` and B\ :sub:`cf` are the block's bounds on its crossings from the fabric to the core and back (943 ps and 2.0 ns in ``func``, 10 ns in ``shift``), as Archivolt-DRU specification derives under Resets.
Both hold at the periods above, and at any other pair of periods for which each bound stays one period of its receiving clock.
In ``shift`` each clock still enters at its own port.

Insertion delay and skew below are the final layout's own measurement (the ECO stage's report of release 1.5, flow of the RTL of commit fe19d29) with extracted parasitics and 5% on-chip variation, from the clock port to the clock pins of the flip-flops (SRAMs and clock gates left out).
The late figures are at SS and the early ones at FF.
Every ``core_clk`` flip-flop but the enable registers and synchronizers is reached through a root gate beside the clock pin, and most of them through a stage gate and a gate inferred from its register enable as well, so the insertion delay holds three gate delays.

.. csv-table::
   :header: "Clock", "Flip-flops", "Late insertion, mean (range)", "Late skew", "Early insertion, mean (range)", "Early skew", "Worst slew at a clock pin"
   :delim: |

   ``core_clk`` | 21,837 | 394 ps (374 to 428) | 54 ps | 197 ps (186 to 216) | 30 ps | 59.9 ps
   ``fabric_clk`` | 107 | 88 ps (87 to 89) | 2 ps | 43 ps (42 to 45) | 3 ps | 11.7 ps

Release 1.5's tree is built afresh for its netlist, and its mean arrivals, 394 ps late at SS and 197 ps early at FF, are 44 and 21 ps above release 1.4's (350 and 176 ps) and 18 and 8 ps above release 1.2's (375 and 190 ps).
A top balanced to an earlier release's arrivals must be balanced again to these, which the timing models of release 1.5 carry.
The mean arrival of the registers behind each interface lies up to 29.5 ps before the block's mean at SS and up to 14.1 ps before it at FF (the W capture registers), and that of the R capture registers 3.9 ps after it at SS and 2.1 ps after it at FF (the tree report of the final layout), and the input hold ends absorb that with their own delay cells.

The timing models carry the insertion delay of each corner as the clock pins' clock tree paths, without on-chip variation.
Port budgets count from the mean arrival at the block's registers, so the top's registers on these paths are balanced to that arrival.

Resets
------

Both resets are active low and may be asserted and released asynchronously, since each is synchronized inside the block in both domains.
Each must be held low for at least 16 cycles of ``core_clk`` and 16 cycles of ``fabric_clk``, that is 32 ns in ``func`` and 160 ns in ``shift``.
A shorter pulse can leave a command or status handshake between the domains out of step.

.. csv-table::
   :header: "Reset", "Clears", "Must also reset"
   :delim: |

   ``core_rst_n`` | the core domain: every stream, queue, held line, outstanding read, write and translation, and the core ends of the crossings | the peer ends of the descriptor link, the translation port, the page request link and both AXI4 channels, which must drop their outstanding transfers with it as ARESETn does
   ``fabric_rst_n`` | the control registers and the fabric ends of the crossings, while the core keeps running | nothing, but the AHB-Lite master should hold no transfer to the block across it, since a transfer in progress is abandoned

From the fourth rising edge of a domain's clock after its reset port falls until it leaves reset, its other ready outputs and ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``, ``xlat_req_valid`` and ``prq_valid`` are low, and ``axi_rready``, ``axi_bready`` and ``xlat_rsp_ready`` from the fifth.
A core register read or CMD write while the core is in reset ends with an AHB ERROR response.
Inside the block each reset port reaches only its two-stage synchronizers, and the block bounds that wire to one core period.
The top times the reset nets up to the block's pins as asynchronous, with an exception of its own, because the timing models give the reset pins a setup arc to the clock as for any input.

Port budgets
------------

Budgets are the external delay allowed outside the block, counted from the mean clock arrival.
Minimum input and output delays are 0 ps, so the top provides hold at its own registers.
Every input is characterized with a ``BUFx2_ASAP7_75t_L`` driver and every output with a 5 fF load.

.. csv-table::
   :header: "Interface", "Ports", "Mode", "Input and output delay", "Left inside the block"
   :delim: |

   descriptor link | ``desc_*`` | ``func`` | 425 ps | 490 ps
   AXI4 read and write | ``axi_*`` | ``func`` | 425 ps | 490 ps
   translation request and response | ``xlat_*`` | ``func`` | 615 ps | 300 ps
   page request | ``prq_*`` | ``func`` | 380 ps | 535 ps
   AHB-Lite | ``ahb_*`` | ``func`` | 1.0 ns | 940 ps
   scan | ``scan_*`` | ``shift`` | 2.0 ns | 7.9 ns

The translation port has registers at its pins and nothing else, because the shared translation cache spends most of the cycle on lookup and arbitration.
Every output is driven from a register.
No path runs from an input to an output without a register.

Pins
----

.. csv-table::
   :header: "Edge", "Signals, north to south or west to east", "Pins", "Layer"
   :delim: |

   west | ``desc_*``, ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``core_clk``, ``core_rst_n``, ``axi_ar*``, ``axi_r*`` | 1,524 | M4
   north | ``xlat_req_*``, ``xlat_rsp_*``, on the western half | 106 | M5
   south | ``prq_*``, ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``, ``scan_*`` | 278 | M5
   east | none | 0 |

AXI4 and descriptors face the host interface on the west.
Translation faces the shared cache on the north, and the page request, control and scan ports face firmware and test on the south.
The exact pin positions are in the LEF, whose pins, directions, bus widths, layers and edges ``make check-views`` holds to the RTL's ports and to the floorplan.

Line rate
---------

The block moves one 64-byte line per core cycle, and a 4 KB page takes at most 66 cycles, while the peers meet these conditions.

.. csv-table::
   :header: "Peer", "Condition"
   :delim: |

   AXI4 read | read latency, from the AR handshake to the first R beat, at most 96 core cycles, with ``axi_arready`` high
   AXI4 write | write latency, from the W handshake to B, at most 100 core cycles, with ``axi_awready`` and ``axi_wready`` high
   translation cache | translation latency, from the request handshake to the response, at most 64 core cycles, with ``xlat_req_ready`` high
   descriptor link | descriptors supplied ahead of the streams' need, at most one every two cycles

Reads are bursts of 1 to 16 beats that never cross 4 KB, and writes are single beats with strobes.
Every transaction uses ID 0, so the interconnect must return R data and B responses in order.
``axi_rready`` and ``axi_bready`` are high whenever the core is out of reset, because a read is issued only once staging space for its whole burst is reserved.
Longer latencies lower the throughput but never break ordering or data.
A single stream has its translations requested at most one chunk ahead of the chunk that it is issuing, or two ahead after a chunk that ends at a page end inside a line, so on its own it reaches line rate only when its translation round trip is shorter than the chunks formed ahead of it, and the figures above are for all streams together.

Power
-----

Supply comes from bumps on a 50 um pitch with VDD and VSS alternating in a checkerboard, landing on pads over the block's M9 straps.
Nominal supply is 0.7 V, and timing is closed at 0.63 V.

Bump array
~~~~~~~~~~

The bumps stand on a 50 um pitch with their centres at (12.5 + 50 i, 10 + 50 j) um from the block's lower left corner, i = 0 to 3 and j = 0 to 4, 20 in all.
VDD is at (12.5, 10) and wherever i + j is even, VSS wherever it is odd.
Each bump lands on a 25 um square pad, which covers four 2 um M9 straps of its own net.
The M9 straps run north to south, VDD centred at 5.08 + 6 k um and VSS at 2.08 + 6 k um.
The block's IR analysis feeds each net at points every 4 um along those straps under its pads.
The first row lies 10 um from the south edge because the three checkpoint macros, which draw a quarter of the block's current on 300 um\ :sup:`2`, stand between its bumps.

Every feed point that the block's IR analysis uses is a bump port of VDD or VSS in the LEF, on the M9 strap under its bump.
The top must place the block on its bump array with that alignment, or the block's IR analysis is repeated with the real positions.

IR drop
~~~~~~~

The block's static IR drop is at most 3% per rail at 1.25 times its full-load power, with the bumps as sources.
That limit holds for the block alone.
Any grid of the top between a bump and the block's M9 adds its own drop, and the 3% must then be shared between the two levels.
For IR each single-port SRAM counts 4 mW and each two-port SRAM 5 mW.
Power for the full-load, quarter-load and idle workloads is reported with the release, and the SRAM share of it is an estimate, since the macros have typical-only views.

Layers
------

Signals use M1 to M7 and power uses M8 and M9.
The abstract blocks M1 to M7 over the whole block, so that the signal pins are the only way in.
VDD and VSS are pins on all of their M8 and M9 straps, and M8 and M9 carry nothing else.
The top routes no signal over the block and connects power only through the bumps on M9.

Views handed over
-----------------

.. csv-table::
   :header: "View", "Files", "Contents"
   :delim: |

   routed layout | ``dru.odb``, ``dru.def`` | the routed database and its DEF, as sign-off reads them
   GDS | ``dru.gds`` | the routed block with the kit's cell layouts; the SRAMs are empty cells, since the kit has no layout for them
   netlist | ``dru.v``, ``dru_physical.v`` | the final netlist with scan chains and clock gates, without and with taps and fillers
   SPEF | ``dru_ss.spef``, ``dru_tt.spef``, ``dru_ff.spef`` | parasitics at each corner, from the sign-off extraction rules
   SDC | ``dru_func_*.sdc``, ``dru_shift_*.sdc`` | each mode's constraints as the timer reads them on the routed layout, one file a corner
   LEF | ``views/dru.lef`` | abstract with pins, blockages, the supply straps and the bump feed points
   Liberty | ``views/dru_ss.lib``, ``views/dru_tt.lib``, ``views/dru_ff.lib`` | timing model of ``func`` at SS (0.63 V, 100 C), TT and FF, each written alone

Timing is closed at SS and FF with 5% on-chip variation and 10% on the SRAMs.
Hold inside the block is repaired to 2 ps over the 8 ps uncertainty, the largest difference between the flow's timing and sign-off's plus 1 ps, so a top that times the block flat has about 2 ps of margin at the block's own ends (2.2 ps at FF in the flow's timing of release 1.5).
That margin is smaller than the difference that the sign-off command's notes on closing (ASAP7, at 20,000 cells and more) give for flat timing at a top: hold inside a block read 4 to 6 ps worse there than with the block timed alone.
A top that times ``dru`` flat may therefore find hold misses of a few picoseconds at the block's own ends that the block's sign-off does not show; they can only be mended inside the block, by an ECO of its routed layout, so a top that times it flat reports them back as a block issue.
This is an open weakness of the hand-off, not measured here: no top has been timed with the block.

The timing models hold the interface arcs: setup and hold at every input, and the clock-to-output of every output, each with the clock tree inside the block.
They carry no on-chip variation, so the top applies its own derate to the block's cell, as it does to any cell.
Timed that way, each model gives the slack of the flat routed block at every interface port to within the tolerance that Hand-off views states.
In ``func`` the scan and reset ports are bounded inside the block by maximum delays without clock latency, which the models do not carry.
Since every input reaches only registers and every output leaves a register, arcs through the SRAMs do not reach the ports, and the models hold no SRAM estimate.

Scan
----

There are 16 chains, chain N from ``scan_in[N]`` to ``scan_out[N]``.

.. csv-table::
   :header: "Chains", "Clock", "Flip-flops each"
   :delim: |

   0, 1, 3, 4, 6, 7, 9, 11, 12, 14 | ``core_clk`` | 1,367
   2, 5, 8, 10, 13 | ``core_clk`` | 1,368
   15 | ``fabric_clk`` | 107

In ``shift`` ``scan_en`` is 1 and both clocks run at 100 MHz from their ports, with a tester budget of 2.0 ns on ``scan_in`` and ``scan_out``.
In ``func`` ``scan_en`` must be held at 0.
Chains never mix clocks and never end on a synchronizer's first stage.
The chains follow the clock tree, and 155 lockup latches (``scan_lockup_*``, transparent while their clock is low) sit on the links between trees that would otherwise lack hold; a latch adds no bit, so a chain's length in shift cycles is its flip-flop count.
The scan flip-flop has only an inverted output, so a chain may invert its data, and the netlist shows the inversions.
The RTL ties ``scan_out`` low, because the chains are stitched in the layout, so only the netlist shifts.

What the top provides
---------------------

- ``core_clk`` and ``fabric_clk`` at their ports with the periods and uncertainties above, and its registers on the block's interfaces balanced to the block's mean clock arrival.
- Each reset asserted for at least its minimum length, and ``core_rst_n`` also to the peers of the core interfaces.
- External delays within the budgets above, with hold met at the top's own registers.
- ``scan_en`` held at 0 in ``func``, and the 16 chains on the tester in ``shift``.
- The bump array aligned to the block's bump ports, and its own share of the IR drop limit.
- Its own on-chip variation derate on the timing models, and its own exception on the reset nets.
