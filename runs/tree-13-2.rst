Release 1.3, tree attempt 2: steps judged after setup repair, SRAM taps away from port registers
================================================================================================

The second attempt judges every SRAM move and launch delay after all are made and setup is repaired, against +35 ps at SS, and makes a launch delay only where an inferred gate of 16 flip-flops or fewer launches a hold miss at FF.
Where the net one level up in a macro's tree also clocks input port registers, the macro is fed instead from the nearest net of the same tree that arrives within 3 ps of it at FF and clocks no port register.

The attempt was built from an empty build folder in a separate worktree of commit 2407c86, with the project's flow of release 1.3 but ``flow/cts.tcl`` replaced as ``runs/tree-13-2-cts.diff`` shows against the released one (``patch -p1 < runs/tree-13-2-cts.diff`` makes it), and judged with ``make hold-cells`` on the tree stage and the final layout, the tree report and ``make check-chains``.

Four macros were fed a level up (the data and pointer checkpoint regfiles and both held-line data macros); three found no such net and stayed at the leaf level: the count checkpoint regfile (page request registers above it), the descriptor cache (descriptor intake) and the held-line mask (W capture).
49 inferred gates were delayed; no step was taken back.

Hold cells by kind of end (``make hold-cells``, walked back through hold cells and buffers)
-------------------------------------------------------------------------------------------

.. csv-table::
   :header: "Kind", "Tree stage", "Final layout", "Bar on the final layout"
   :delim: |

   port input | 558 | 683 | 674 (release 1.2 recount)
   SRAM input | 180 | 237 | 100
   scan input | 1 | 6 | 50
   register to register | 27 | 81 | 150
   no end | 0 | 0 | 0
   total | 766 | 1,007 | 974

Timing of the flow (its ECO report: extracted parasitics, SS and FF in one session, worst slack in ps)
------------------------------------------------------------------------------------------------------

.. csv-table::
   :header: "Scene", "Setup, tree stage", "Hold, tree stage", "Setup, final", "Hold, final"
   :delim: |

   ``func`` SS | +27.5 | +1.2 | +31.4 | +10.6
   ``func`` FF | +139.3 | +0.3 | +150.5 | +2.0
   ``shift`` SS | +482.8 | +2.4 | +483.2 | +10.6
   ``shift`` FF | +680.6 | +0.7 | +681.8 | +2.0

The flow times SS and FF only; this attempt was not timed at TT.

Clock reference (tree report of the final layout; late at SS, early at FF, ps)
------------------------------------------------------------------------------

Mean arrival over the 20,510 core flip-flops: 377.0 late (+1.7 against release 1.2's 375.3, range 361.6 to 410.7) and 190.7 early (+1.0 against 189.7); late skew 49.1 ps.

Offsets are a group's mean arrival less the block's; the change is against release 1.2's final layout.

.. csv-table::
   :header: "Port register group", "Offset late", "Offset early", "Change late", "Change early"
   :delim: |

   R capture | -1.5 | -0.1 | -0.2 | -0.4
   B capture | -7.1 | -6.4 | +0.3 | -0.2
   W capture | -26.0 | -14.0 | -1.1 | -0.8
   descriptor intake | -5.1 | -5.2 | -1.3 | -0.8
   translation response | -1.9 | -1.2 | +4.8 | +2.5
   page request | -16.2 | -8.7 | -1.5 | -1.0

SRAM clock pins against their drivers on the final layout: lead of the pin before the earliest driving flip-flop at FF (ps): u_ckpt_count -13.5, u_ckpt_dptr +2.1, u_ckpt_poff -1.2, u_desc_cache +0.9, u_held_data_hi +14.9, u_held_data_lo +12.7, u_held_mask -19.7, u_stage_0 -7.3, u_stage_1 +45.4, u_stage_2 +47.5, u_stage_3 +45.8.

Register hold ends under 10 ps at FF on the final layout, by the gate trees of launch and capture (the five with the least slack; skew is the capture clock, late at FF, less the launch clock, early at FF, less pessimism removal):

.. csv-table::
   :header: "Launch tree", "Capture tree", "Ends", "Worst slack", "Its skew"
   :delim: |

   ``u_align.u_out_gate.u_icg`` | ``u_held_clock_gate.u_icg`` | 179 | +2.0 | 35.7
   ``core_clk`` | ``u_control_clock_gate.u_icg`` | 8 | +2.2 | 25.0
   ``u_read_clock_gate.u_icg`` | ``u_align.u_input_gate.u_icg`` | 84 | +2.5 | 25.2
   ``u_xlat.u_table_gate.u_icg`` | ``u_control_clock_gate.u_icg`` | 20 | +2.5 | 27.4
   ``u_held_clock_gate.u_icg`` | ``u_wr_issue.u_write_gate.u_icg`` | 12 | +3.3 | 22.1

Each gate tree's mean arrival at the tree stage (placement estimate) and on the final layout, and its drift (ps):

.. csv-table::
   :header: "Gate tree", "Flip-flops", "Late, tree stage", "Late, final", "Drift late", "Early, tree stage", "Early, final", "Drift early"
   :delim: |

   ``core_clk`` | 501 | 370.9 | 369.4 | -1.5 | 184.7 | 184.3 | -0.4
   ``fabric_clk`` | 122 | 94.9 | 91.8 | -3.1 | 46.4 | 45.0 | -1.4
   ``u_align.u_carry_gate.u_icg`` | 587 | 393.6 | 394.0 | +0.4 | 202.3 | 202.4 | +0.1
   ``u_align.u_input_gate.u_icg`` | 751 | 381.6 | 387.2 | +5.6 | 192.8 | 197.5 | +4.7
   ``u_align.u_out_gate.u_icg`` | 722 | 382.2 | 374.4 | -7.8 | 195.3 | 188.3 | -7.0
   ``u_control_clock_gate.u_icg`` | 2,221 | 372.6 | 370.7 | -1.9 | 187.4 | 186.4 | -1.0
   ``u_held_clock_gate.u_icg`` | 7,148 | 371.1 | 370.4 | -0.7 | 189.0 | 188.4 | -0.6
   ``u_rd_issue.u_queue_gate.u_icg`` | 1,408 | 377.3 | 372.1 | -5.2 | 190.4 | 187.4 | -3.0
   ``u_read_clock_gate.u_icg`` | 1,157 | 378.8 | 375.5 | -3.3 | 192.6 | 190.8 | -1.8
   ``u_stage.u_gather_gate.u_icg`` | 587 | 381.9 | 379.4 | -2.5 | 193.4 | 191.5 | -1.9
   ``u_stage.u_output_gate.u_icg`` | 587 | 382.3 | 387.7 | +5.4 | 192.6 | 197.2 | +4.6
   ``u_stage.u_third_gate.u_icg`` | 587 | 382.1 | 390.6 | +8.5 | 192.3 | 198.5 | +6.2
   ``u_stream_table.u_data_gate.u_icg`` | 1,488 | 372.7 | 368.6 | -4.1 | 187.2 | 185.1 | -2.1
   ``u_wr_issue.u_candidate_gate.u_icg`` | 2,576 | 371.3 | 368.5 | -2.8 | 189.2 | 187.5 | -1.7
   ``u_wr_issue.u_write_gate.u_icg`` | 724 | 369.9 | 369.2 | -0.7 | 187.6 | 186.7 | -0.9
   ``u_write_clock_gate.u_icg`` | 668 | 368.8 | 365.4 | -3.4 | 185.0 | 183.1 | -1.9
   ``u_xlat.u_table_gate.u_icg`` | 1,824 | 370.9 | 374.3 | +3.4 | 187.0 | 189.4 | +2.4

Other figures of the final layout
---------------------------------

.. csv-table::
   :header: "Figure", "Value"
   :delim: |

   cells | 75,847 (release 1.2: 76,311)
   lockup latches | 160 (5 to 21 a core chain)
   core chain lengths, fabric chain | 1,367 to 1,368, 107
   scan wire, pin to pin between scan cells, at the tree stage | 52.0 mm
   routed wire | 927.8 mm
   global route, last overflow; router check | 2 tracks (release 1.2: 3); 0 violations
   standard-cell power at TT, full load (``make power``) | 39.14 mW
   quarter load | 13.00 mW, 33.2% of full load (at most 40%)
   idle | 0.84 mW, 2.2% (at most 15%)

Next
----

The SRAM cells fell to 237, but 100 of them are at the descriptor cache, 72 at the held-line mask and 35 at the count regfile, the three macros left at the leaf level, and setup kept only +31.4 ps.
The translation response registers came 4.8 ps later against the mean than in release 1.2, though no step touched their tree.
Attempt 3 feeds every macro a level up, puts the moved buffer beside the driver of its new feed so that the feed takes a pin and no wire, judges each move by the shift that it gives the port register groups (at most 0.3 ps), and lets launch delays move the mean by at most 0.3 ps at SS.
