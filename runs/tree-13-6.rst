Release 1.3, tree attempt 6: setup repaired to +40 ps at the tree stage (released)
==================================================================================

The sixth attempt is the fifth with the tree stage's setup repairs aimed at +40 ps, and is the layout of release 1.3 (``flow/cts.tcl`` as released).

The attempt was built from an empty build folder in a separate worktree of commit be4e062 with the tree stage of release 1.3 (but for comments and two procedures that the release no longer has and the attempt did not call; the tree stage gives the same DEF byte for byte), and judged with ``make hold-cells`` on the tree stage and the final layout, the tree report and ``make check-chains``.

As in attempt 5, the count checkpoint regfile was fed a level up with its drivers resized and the descriptor cache stayed at the leaf level; six macros were fed a level up and 28 inferred gates delayed; no step was taken back.
The tree stage kept +50.5 ps of setup at SS with 111 more cells than attempt 5.

Hold cells by kind of end (``make hold-cells``, walked back through hold cells and buffers)
-------------------------------------------------------------------------------------------

.. csv-table::
   :header: "Kind", "Tree stage", "Final layout", "Bar on the final layout"
   :delim: |

   port input | 568 | 678 | 674 (release 1.2 recount)
   SRAM input | 94 | 140 | 100
   scan input | 0 | 6 | 50
   register to register | 38 | 116 | 150
   no end | 0 | 0 | 0
   total | 700 | 940 | 974

Timing of the flow (its ECO report: extracted parasitics, SS and FF in one session, worst slack in ps)
------------------------------------------------------------------------------------------------------

.. csv-table::
   :header: "Scene", "Setup, tree stage", "Hold, tree stage", "Setup, final", "Hold, final"
   :delim: |

   ``func`` SS | +50.5 | +0.7 | +74.2 | +9.7
   ``func`` FF | +134.3 | +0.4 | +163.8 | +2.1
   ``shift`` SS | +482.8 | +2.1 | +493.1 | +9.7
   ``shift`` FF | +680.6 | +0.7 | +686.2 | +2.1

The flow times SS and FF only; sign-off times this layout at SS, TT and FF in the record and release runs of release 1.3 (run records "Record run 5" and "Release run of release 1.3").

Clock reference (tree report of the final layout; late at SS, early at FF, ps)
------------------------------------------------------------------------------

Mean arrival over the 20,510 core flip-flops: 376.4 late (+1.1 against release 1.2's 375.3, range 360.0 to 408.2) and 190.3 early (+0.6 against 189.7); late skew 48.2 ps.

Offsets are a group's mean arrival less the block's; the change is against release 1.2's final layout.

.. csv-table::
   :header: "Port register group", "Offset late", "Offset early", "Change late", "Change early"
   :delim: |

   R capture | -2.8 | -0.7 | -1.5 | -1.0
   B capture | -8.9 | -7.1 | -1.5 | -0.9
   W capture | -27.3 | -14.6 | -2.4 | -1.4
   descriptor intake | -6.7 | -5.8 | -2.9 | -1.4
   translation response | -7.5 | -4.1 | -0.8 | -0.4
   page request | -16.2 | -9.0 | -1.5 | -1.3

SRAM clock pins against their drivers on the final layout: lead of the pin before the earliest driving flip-flop at FF (ps): u_ckpt_count +6.2, u_ckpt_dptr +3.7, u_ckpt_poff +1.6, u_desc_cache +1.4, u_held_data_hi +14.6, u_held_data_lo +11.7, u_held_mask -0.9, u_stage_0 -7.9, u_stage_1 +42.3, u_stage_2 +47.1, u_stage_3 +44.4.

Register hold ends under 10 ps at FF on the final layout, by the gate trees of launch and capture (the five with the least slack; skew is the capture clock, late at FF, less the launch clock, early at FF, less pessimism removal):

.. csv-table::
   :header: "Launch tree", "Capture tree", "Ends", "Worst slack", "Its skew"
   :delim: |

   ``u_read_clock_gate.u_icg`` | ``u_align.u_input_gate.u_icg`` | 78 | +2.1 | 23.7
   ``u_align.u_out_gate.u_icg`` | ``u_held_clock_gate.u_icg`` | 336 | +2.4 | 37.3
   ``u_control_clock_gate.u_icg`` | ``u_xlat.u_table_gate.u_icg`` | 6 | +2.5 | 35.5
   ``core_clk`` | ``u_control_clock_gate.u_icg`` | 8 | +3.3 | 24.9
   ``u_control_clock_gate.u_icg`` | ``u_control_clock_gate.u_icg`` | 14 | +4.0 | 18.8

Each gate tree's mean arrival at the tree stage (placement estimate) and on the final layout, and its drift (ps):

.. csv-table::
   :header: "Gate tree", "Flip-flops", "Late, tree stage", "Late, final", "Drift late", "Early, tree stage", "Early, final", "Drift early"
   :delim: |

   ``core_clk`` | 501 | 370.9 | 367.3 | -3.6 | 184.7 | 183.3 | -1.4
   ``fabric_clk`` | 122 | 94.9 | 92.3 | -2.6 | 46.4 | 45.1 | -1.3
   ``u_align.u_carry_gate.u_icg`` | 587 | 393.6 | 391.8 | -1.8 | 202.3 | 201.2 | -1.1
   ``u_align.u_input_gate.u_icg`` | 751 | 381.6 | 387.5 | +5.9 | 192.8 | 198.0 | +5.2
   ``u_align.u_out_gate.u_icg`` | 722 | 382.2 | 374.6 | -7.6 | 195.4 | 188.7 | -6.7
   ``u_control_clock_gate.u_icg`` | 2,221 | 372.6 | 368.9 | -3.7 | 187.3 | 185.3 | -2.0
   ``u_held_clock_gate.u_icg`` | 7,148 | 372.3 | 371.5 | -0.8 | 189.6 | 188.9 | -0.7
   ``u_rd_issue.u_queue_gate.u_icg`` | 1,408 | 377.3 | 369.6 | -7.7 | 190.4 | 186.1 | -4.3
   ``u_read_clock_gate.u_icg`` | 1,157 | 378.8 | 373.4 | -5.4 | 192.6 | 189.6 | -3.0
   ``u_stage.u_gather_gate.u_icg`` | 587 | 381.9 | 377.5 | -4.4 | 193.4 | 190.5 | -2.9
   ``u_stage.u_output_gate.u_icg`` | 587 | 382.3 | 386.5 | +4.2 | 192.6 | 197.0 | +4.4
   ``u_stage.u_third_gate.u_icg`` | 587 | 382.1 | 390.5 | +8.4 | 192.3 | 198.7 | +6.4
   ``u_stream_table.u_data_gate.u_icg`` | 1,488 | 371.6 | 366.5 | -5.1 | 186.6 | 183.8 | -2.8
   ``u_wr_issue.u_candidate_gate.u_icg`` | 2,576 | 371.3 | 369.6 | -1.7 | 189.2 | 187.9 | -1.3
   ``u_wr_issue.u_write_gate.u_icg`` | 724 | 369.9 | 367.0 | -2.9 | 187.6 | 185.5 | -2.1
   ``u_write_clock_gate.u_icg`` | 668 | 368.7 | 362.0 | -6.7 | 185.0 | 181.2 | -3.8
   ``u_xlat.u_table_gate.u_icg`` | 1,824 | 370.9 | 371.0 | +0.1 | 187.0 | 187.1 | +0.1

Other figures of the final layout
---------------------------------

.. csv-table::
   :header: "Figure", "Value"
   :delim: |

   cells | 75,854 (release 1.2: 76,311)
   lockup latches | 155 (5 to 17 a core chain)
   core chain lengths, fabric chain | 1,367 to 1,368, 107
   scan wire, pin to pin between scan cells, at the tree stage | 51.7 mm
   routed wire | 927.4 mm
   global route, last overflow; router check | 2 tracks (release 1.2: 3); 0 violations
   standard-cell power at TT, full load (``make power``) | 39.13 mW
   quarter load | 13.05 mW, 33.3% of full load (at most 40%)
   idle | 0.88 mW, 2.2% (at most 15%)

Next
----

The bars met on this layout: register cells 116 (150), scan cells 6 (50), all hold cells 940 (974), latches 155 (200), setup +74.2 ps at SS (+30), the mean arrival within 1.1 ps (3).
The bars missed: SRAM cells 140 (100), of which 93 at the descriptor cache, whose feed could not be moved without delaying the descriptor intake registers by 1.4 ps or more; port cells 678 (674); and the port groups' offsets, which moved by up to 2.9 ps late and 1.4 ps early against 1 ps, although the tree stage moved none by more than 0.5 ps: the gate trees' means differ by 2 to 8 ps between the routed layouts of one tree (release 1.2 and attempts 2 to 6), trees that no step touches among them.
What is left for a next release: the descriptor cache needs an earlier clock without a new load above the intake registers (for instance a feed from above their common buffer with that buffer resized one level higher), and holding the port groups within 1 ps of the mean needs their clock routes held from one routing to the next (routing guides or rules on those branches), which no change of the tree stage gives.
