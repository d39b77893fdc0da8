Release 1.3, tree attempt 1: the trial's steps, judged before repair
====================================================================

The first attempt takes the two steps of the unreleased trial of release 1.2 (SRAM buffers fed one level up, a ``BUFx4`` at small launching gates) with the review's fixes as first read:
every step is judged once all are made, before any repair, against +35 ps of setup at SS in ``func``;
a launch delay goes to every inferred gate of 32 flip-flops or fewer that launches a register or SRAM hold end under 10 ps at FF, so as to cover the aligner's output tree, which the trial saw 8.6 ps earlier once routed;
and no launch delay goes to a gate that clocks input port registers.

The attempt was built from an empty build folder in a separate worktree of commit 2407c86, with the project's flow of release 1.3 but ``flow/cts.tcl`` replaced as ``runs/tree-13-1-cts.diff`` shows against the released one (``patch -p1 < runs/tree-13-1-cts.diff`` makes it), and judged with ``make hold-cells`` on the tree stage and the final layout, the tree report and ``make check-chains`` The final layout's tree report was made with ``flow/tree_report_db.tcl`` (``TREE_STAGE=12_eco``), since the ECO stage of this attempt did not yet write it.

The tree stage moved the buffers of five macros (the three checkpoint regfiles, the descriptor cache, the held-line mask) and took back the two held-line data macros, whose inputs kept -20.5 and -18.1 ps of setup before repair.
It delayed 109 inferred gates and left 16 gates of the descriptor intake registers alone.

Hold cells by kind of end (``make hold-cells``, walked back through hold cells and buffers)
-------------------------------------------------------------------------------------------

.. csv-table::
   :header: "Kind", "Tree stage", "Final layout", "Bar on the final layout"
   :delim: |

   port input | 559 | 694 | 674 (release 1.2 recount)
   SRAM input | 284 | 367 | 100
   scan input | 2 | 11 | 50
   register to register | 60 | 291 | 150
   no end | 0 | 0 | 0
   total | 905 | 1,363 | 974

Timing of the flow (its ECO report: extracted parasitics, SS and FF in one session, worst slack in ps)
------------------------------------------------------------------------------------------------------

.. csv-table::
   :header: "Scene", "Setup, tree stage", "Hold, tree stage", "Setup, final", "Hold, final"
   :delim: |

   ``func`` SS | +31.4 | +0.2 | +24.5 | +13.9
   ``func`` FF | +142.2 | -0.1 | +142.5 | +1.9
   ``shift`` SS | +482.8 | +3.4 | +474.5 | +13.9
   ``shift`` FF | +680.6 | +0.1 | +671.0 | +1.9

The flow times SS and FF only; sign-off timed this attempt at SS, TT and FF (below).

Sign-off timing (``signoff run --only slack``, this attempt only)
-----------------------------------------------------------------

Setup +24.8 ps at ``func`` SS, +131.9 at TT, +159.6 at FF; hold +4.0, +6.5 and +1.8 ps; ``shift`` hold +5.5, +3.2 and +1.8 ps.

Clock reference (tree report of the final layout; late at SS, early at FF, ps)
------------------------------------------------------------------------------

Mean arrival over the 20,510 core flip-flops: 377.1 late (+1.8 against release 1.2's 375.3, range 360.6 to 426.1) and 190.8 early (+1.1 against 189.7); late skew 65.5 ps.

Offsets are a group's mean arrival less the block's; the change is against release 1.2's final layout.

.. csv-table::
   :header: "Port register group", "Offset late", "Offset early", "Change late", "Change early"
   :delim: |

   R capture | -2.2 | -0.5 | -0.9 | -0.8
   B capture | -8.6 | -7.0 | -1.2 | -0.8
   W capture | -27.7 | -14.8 | -2.8 | -1.6
   descriptor intake | -2.4 | -3.2 | +1.4 | +1.2
   translation response | -7.3 | -3.8 | -0.6 | -0.1
   page request | -14.6 | -7.9 | +0.1 | -0.2

SRAM clock pins against their drivers on the final layout: lead of the pin before the earliest driving flip-flop at FF (ps): u_ckpt_count +5.8, u_ckpt_dptr +3.2, u_ckpt_poff +1.1, u_desc_cache +16.1, u_held_data_hi -3.5, u_held_data_lo -3.7, u_held_mask -0.2, u_stage_0 -8.4, u_stage_1 +42.6, u_stage_2 +48.3, u_stage_3 +45.2.

Register hold ends under 10 ps at FF on the final layout, by the gate trees of launch and capture (the five with the least slack; skew is the capture clock, late at FF, less the launch clock, early at FF, less pessimism removal):

.. csv-table::
   :header: "Launch tree", "Capture tree", "Ends", "Worst slack", "Its skew"
   :delim: |

   ``u_read_clock_gate.u_icg`` | ``u_align.u_input_gate.u_icg`` | 56 | +2.2 | 36.1
   ``u_align.u_out_gate.u_icg`` | ``u_held_clock_gate.u_icg`` | 202 | +2.5 | 36.3
   ``u_rd_issue.u_queue_gate.u_icg`` | ``u_read_clock_gate.u_icg`` | 15 | +2.5 | 23.7
   ``u_control_clock_gate.u_icg`` | ``u_xlat.u_table_gate.u_icg`` | 9 | +3.5 | 35.7
   ``u_xlat.u_table_gate.u_icg`` | ``u_control_clock_gate.u_icg`` | 5 | +4.8 | 28.6

Each gate tree's mean arrival at the tree stage (placement estimate) and on the final layout, and its drift (ps):

.. csv-table::
   :header: "Gate tree", "Flip-flops", "Late, tree stage", "Late, final", "Drift late", "Early, tree stage", "Early, final", "Drift early"
   :delim: |

   ``core_clk`` | 501 | 374.1 | 372.3 | -1.8 | 186.6 | 186.3 | -0.3
   ``fabric_clk`` | 122 | 94.9 | 92.1 | -2.8 | 46.4 | 45.0 | -1.4
   ``u_align.u_carry_gate.u_icg`` | 587 | 393.7 | 392.9 | -0.8 | 202.3 | 201.1 | -1.2
   ``u_align.u_input_gate.u_icg`` | 751 | 382.3 | 388.6 | +6.3 | 193.1 | 198.2 | +5.1
   ``u_align.u_out_gate.u_icg`` | 722 | 383.4 | 377.4 | -6.0 | 196.0 | 190.5 | -5.5
   ``u_control_clock_gate.u_icg`` | 2,221 | 373.5 | 370.7 | -2.8 | 187.9 | 186.4 | -1.5
   ``u_held_clock_gate.u_icg`` | 7,148 | 372.1 | 370.6 | -1.5 | 189.6 | 188.5 | -1.1
   ``u_rd_issue.u_queue_gate.u_icg`` | 1,408 | 377.9 | 371.8 | -6.1 | 190.7 | 187.4 | -3.3
   ``u_read_clock_gate.u_icg`` | 1,157 | 379.1 | 375.2 | -3.9 | 192.8 | 190.5 | -2.3
   ``u_stage.u_gather_gate.u_icg`` | 587 | 388.3 | 385.5 | -2.8 | 197.1 | 195.0 | -2.1
   ``u_stage.u_output_gate.u_icg`` | 587 | 382.3 | 387.8 | +5.5 | 192.6 | 197.2 | +4.6
   ``u_stage.u_third_gate.u_icg`` | 587 | 382.1 | 391.3 | +9.2 | 192.3 | 198.8 | +6.5
   ``u_stream_table.u_data_gate.u_icg`` | 1,488 | 372.2 | 368.4 | -3.8 | 186.9 | 184.9 | -2.0
   ``u_wr_issue.u_candidate_gate.u_icg`` | 2,576 | 371.3 | 368.8 | -2.5 | 189.2 | 187.5 | -1.7
   ``u_wr_issue.u_write_gate.u_icg`` | 724 | 369.9 | 366.4 | -3.5 | 187.6 | 185.2 | -2.4
   ``u_write_clock_gate.u_icg`` | 668 | 368.7 | 362.9 | -5.8 | 185.0 | 181.7 | -3.3
   ``u_xlat.u_table_gate.u_icg`` | 1,824 | 371.5 | 372.5 | +1.0 | 187.4 | 188.0 | +0.6

Other figures of the final layout
---------------------------------

.. csv-table::
   :header: "Figure", "Value"
   :delim: |

   cells | 76,230 (release 1.2: 76,311)
   lockup latches | 149 (3 to 17 a core chain)
   core chain lengths, fabric chain | 1,367 to 1,368, 107
   scan wire, pin to pin between scan cells, at the tree stage | 51.9 mm
   routed wire | 928.1 mm
   global route, last overflow; router check | 5 tracks (release 1.2: 3); 0 violations
   standard-cell power at TT, full load (``make power``) | 39.25 mW
   quarter load | 13.05 mW, 33.2% of full load (at most 40%)
   idle | 0.85 mW, 2.2% (at most 15%)

Next
----

Register cells rose to 291 and setup fell to +24.5 ps at SS, below the +30 ps floor; the 109 delays took the late skew at the tree stage to 70 ps and the mean to 378.9 ps (+1.4 ps on release 1.2's tree stage).
The held-line data macros were judged before repair, which mends what a move costs at their inputs, so 172 and 225 of release 1.2's cells stayed there.
Attempt 2 judges every step after setup repair and goes back to the trial's launch rule (a miss at FF, 16 flip-flops or fewer).
