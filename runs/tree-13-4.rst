Release 1.3, tree attempt 4: moved SRAM buffers beside their macros
===================================================================

The fourth attempt is the third with each moved buffer left beside its macro and a port group window of 0.5 ps.

The attempt was built from an empty build folder in a separate worktree of commit 2cdf35f, with the project's flow of release 1.3 but ``flow/cts.tcl`` replaced as ``runs/tree-13-4-cts.diff`` shows against the released one (``patch -p1 < runs/tree-13-4-cts.diff`` makes it), and judged with ``make hold-cells`` on the tree stage and the final layout, the tree report and ``make check-chains``.

The count checkpoint regfile and the descriptor cache stayed at the leaf level (their moves shifted the page request and descriptor intake registers by 1.65 and 3.48 ps); five macros were fed a level up; 33 inferred gates were delayed, for about 0.29 ps of mean.

Hold cells by kind of end (``make hold-cells``, walked back through hold cells and buffers)
-------------------------------------------------------------------------------------------

.. csv-table::
   :header: "Kind", "Tree stage", "Final layout", "Bar on the final layout"
   :delim: |

   port input | 565 | 688 | 674 (release 1.2 recount)
   SRAM input | 137 | 188 | 100
   scan input | 1 | 7 | 50
   register to register | 37 | 117 | 150
   no end | 0 | 0 | 0
   total | 740 | 1,000 | 974

Timing of the flow (its ECO report: extracted parasitics, SS and FF in one session, worst slack in ps)
------------------------------------------------------------------------------------------------------

.. csv-table::
   :header: "Scene", "Setup, tree stage", "Hold, tree stage", "Setup, final", "Hold, final"
   :delim: |

   ``func`` SS | +26.7 | +1.2 | +24.3 | +11.0
   ``func`` FF | +142.0 | +0.5 | +146.4 | +1.8
   ``shift`` SS | +482.8 | +2.6 | +482.4 | +11.0
   ``shift`` FF | +680.6 | +0.7 | +681.6 | +1.8

The flow times SS and FF only; this attempt was not timed at TT.

Clock reference (tree report of the final layout; late at SS, early at FF, ps)
------------------------------------------------------------------------------

Mean arrival over the 20,510 core flip-flops: 376.4 late (+1.1 against release 1.2's 375.3, range 360.5 to 406.8) and 190.3 early (+0.6 against 189.7); late skew 46.3 ps.

Offsets are a group's mean arrival less the block's; the change is against release 1.2's final layout.

.. csv-table::
   :header: "Port register group", "Offset late", "Offset early", "Change late", "Change early"
   :delim: |

   R capture | -1.2 | +0.1 | +0.1 | -0.2
   B capture | -7.9 | -6.7 | -0.5 | -0.5
   W capture | -28.1 | -15.0 | -3.2 | -1.8
   descriptor intake | -5.9 | -5.3 | -2.1 | -0.9
   translation response | -7.1 | -3.9 | -0.4 | -0.2
   page request | -16.8 | -8.9 | -2.1 | -1.2

SRAM clock pins against their drivers on the final layout: lead of the pin before the earliest driving flip-flop at FF (ps): u_ckpt_count -14.0, u_ckpt_dptr +3.7, u_ckpt_poff +1.0, u_desc_cache +1.0, u_held_data_hi +14.2, u_held_data_lo +12.6, u_held_mask -0.6, u_stage_0 -8.3, u_stage_1 +43.3, u_stage_2 +46.5, u_stage_3 +43.9.

Register hold ends under 10 ps at FF on the final layout, by the gate trees of launch and capture (the five with the least slack; skew is the capture clock, late at FF, less the launch clock, early at FF, less pessimism removal):

.. csv-table::
   :header: "Launch tree", "Capture tree", "Ends", "Worst slack", "Its skew"
   :delim: |

   ``u_align.u_out_gate.u_icg`` | ``u_held_clock_gate.u_icg`` | 332 | +1.8 | 37.7
   ``u_read_clock_gate.u_icg`` | ``u_align.u_input_gate.u_icg`` | 88 | +2.5 | 23.5
   ``core_clk`` | ``u_control_clock_gate.u_icg`` | 8 | +3.1 | 24.9
   ``u_align.u_out_gate.u_icg`` | ``u_wr_issue.u_candidate_gate.u_icg`` | 119 | +3.1 | 34.1
   ``u_rd_issue.u_queue_gate.u_icg`` | ``u_read_clock_gate.u_icg`` | 11 | +4.1 | 22.3

Each gate tree's mean arrival at the tree stage (placement estimate) and on the final layout, and its drift (ps):

.. csv-table::
   :header: "Gate tree", "Flip-flops", "Late, tree stage", "Late, final", "Drift late", "Early, tree stage", "Early, final", "Drift early"
   :delim: |

   ``core_clk`` | 501 | 370.9 | 368.2 | -2.7 | 184.7 | 183.8 | -0.9
   ``fabric_clk`` | 122 | 94.9 | 91.7 | -3.2 | 46.4 | 44.9 | -1.5
   ``u_align.u_carry_gate.u_icg`` | 587 | 393.6 | 392.8 | -0.8 | 202.3 | 201.4 | -0.9
   ``u_align.u_input_gate.u_icg`` | 751 | 381.6 | 386.9 | +5.3 | 192.8 | 197.2 | +4.4
   ``u_align.u_out_gate.u_icg`` | 722 | 382.1 | 373.8 | -8.3 | 195.3 | 188.3 | -7.0
   ``u_control_clock_gate.u_icg`` | 2,221 | 372.5 | 368.8 | -3.7 | 187.4 | 185.4 | -2.0
   ``u_held_clock_gate.u_icg`` | 7,148 | 372.3 | 371.3 | -1.0 | 189.6 | 188.6 | -1.0
   ``u_rd_issue.u_queue_gate.u_icg`` | 1,408 | 377.3 | 371.0 | -6.3 | 190.4 | 186.7 | -3.7
   ``u_read_clock_gate.u_icg`` | 1,157 | 378.8 | 375.0 | -3.8 | 192.6 | 190.3 | -2.3
   ``u_stage.u_gather_gate.u_icg`` | 587 | 381.0 | 377.9 | -3.1 | 192.9 | 190.4 | -2.5
   ``u_stage.u_output_gate.u_icg`` | 587 | 382.3 | 386.8 | +4.5 | 192.6 | 196.7 | +4.1
   ``u_stage.u_third_gate.u_icg`` | 587 | 382.1 | 390.1 | +8.0 | 192.3 | 198.1 | +5.8
   ``u_stream_table.u_data_gate.u_icg`` | 1,488 | 372.5 | 366.8 | -5.7 | 187.1 | 184.0 | -3.1
   ``u_wr_issue.u_candidate_gate.u_icg`` | 2,576 | 371.3 | 370.0 | -1.3 | 189.2 | 188.1 | -1.1
   ``u_wr_issue.u_write_gate.u_icg`` | 724 | 369.9 | 366.0 | -3.9 | 187.6 | 184.9 | -2.7
   ``u_write_clock_gate.u_icg`` | 668 | 368.7 | 361.0 | -7.7 | 185.0 | 180.6 | -4.4
   ``u_xlat.u_table_gate.u_icg`` | 1,824 | 370.6 | 370.6 | +0.0 | 186.9 | 187.0 | +0.1

Other figures of the final layout
---------------------------------

.. csv-table::
   :header: "Figure", "Value"
   :delim: |

   cells | 75,799 (release 1.2: 76,311)
   lockup latches | 146 (3 to 16 a core chain)
   core chain lengths, fabric chain | 1,367 to 1,368, 107
   scan wire, pin to pin between scan cells, at the tree stage | 51.9 mm
   routed wire | 926.3 mm
   global route, last overflow; router check | 3 tracks (release 1.2: 3); 0 violations
   standard-cell power at TT, full load (``make power``) | 39.12 mW
   quarter load | 13.01 mW, 33.2% of full load (at most 40%)
   idle | 0.85 mW, 2.2% (at most 15%)

Next
----

SRAM cells fell to 188 (98 at the descriptor cache, 35 at the count regfile) and the total to 1,000, but setup at SS kept only +24.3 ps, at ``u_xlat.spare_valid``, a path that no step touches: the tree stage's repair had left +26.7 ps there.
Attempt 5 resizes the two drivers whose loads a move changes, to bring the port groups back within 0.5 ps before a move is taken back, and judges each macro's inputs with their remaining hold misses.
