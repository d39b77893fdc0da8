Release 1.3, tree attempt 5: feed drivers resized to hold the port groups
=========================================================================

The fifth attempt adds to the fourth: where a move shifts a port register group by more than 0.5 ps, the new feed's driver is tried one and two sizes up and the old feed's driver one size down, and the pair that leaves the least shift is kept if it is within 0.5 ps.
Every macro's inputs are judged with twice their remaining hold miss at FF taken off their setup.

The attempt was built from an empty build folder in a separate worktree of commit be4e062, with the project's flow of release 1.3 but ``flow/cts.tcl`` replaced as ``runs/tree-13-5-cts.diff`` shows against the released one (``patch -p1 < runs/tree-13-5-cts.diff`` makes it), and judged with ``make hold-cells`` on the tree stage and the final layout, the tree report and ``make check-chains``.

The count checkpoint regfile was fed a level up with its new feed's driver kept at ``BUFx4`` and its old one taken from ``BUFx8`` to ``BUFx6f`` (0.39 ps of shift); the descriptor cache's best pair left 1.43 ps and it stayed at the leaf level.
Six macros were fed a level up, 28 inferred gates delayed (about 0.25 ps of mean); no step was taken back.

Hold cells by kind of end (``make hold-cells``, walked back through hold cells and buffers)
-------------------------------------------------------------------------------------------

.. csv-table::
   :header: "Kind", "Tree stage", "Final layout", "Bar on the final layout"
   :delim: |

   port input | 565 | 684 | 674 (release 1.2 recount)
   SRAM input | 97 | 161 | 100
   scan input | 1 | 4 | 50
   register to register | 27 | 72 | 150
   no end | 0 | 0 | 0
   total | 690 | 921 | 974

Timing of the flow (its ECO report: extracted parasitics, SS and FF in one session, worst slack in ps)
------------------------------------------------------------------------------------------------------

.. csv-table::
   :header: "Scene", "Setup, tree stage", "Hold, tree stage", "Setup, final", "Hold, final"
   :delim: |

   ``func`` SS | +28.7 | +1.2 | +31.9 | +12.1
   ``func`` FF | +142.0 | +0.5 | +150.5 | +2.0
   ``shift`` SS | +482.8 | +2.6 | +487.1 | +13.8
   ``shift`` FF | +680.6 | +0.7 | +683.9 | +2.0

The flow times SS and FF only; this attempt was not timed at TT.

Clock reference (tree report of the final layout; late at SS, early at FF, ps)
------------------------------------------------------------------------------

Mean arrival over the 20,510 core flip-flops: 375.8 late (+0.5 against release 1.2's 375.3, range 360.8 to 407.9) and 189.9 early (+0.2 against 189.7); late skew 47.1 ps.

Offsets are a group's mean arrival less the block's; the change is against release 1.2's final layout.

.. csv-table::
   :header: "Port register group", "Offset late", "Offset early", "Change late", "Change early"
   :delim: |

   R capture | -2.8 | -0.4 | -1.5 | -0.7
   B capture | -7.6 | -6.4 | -0.2 | -0.2
   W capture | -26.9 | -14.2 | -2.0 | -1.0
   descriptor intake | -5.5 | -5.3 | -1.7 | -0.9
   translation response | -5.0 | -2.7 | +1.7 | +1.0
   page request | -15.8 | -8.6 | -1.1 | -0.9

SRAM clock pins against their drivers on the final layout: lead of the pin before the earliest driving flip-flop at FF (ps): u_ckpt_count +5.6, u_ckpt_dptr +2.9, u_ckpt_poff +0.4, u_desc_cache +1.4, u_held_data_hi +14.5, u_held_data_lo +12.3, u_held_mask -2.8, u_stage_0 -7.8, u_stage_1 +48.5, u_stage_2 +48.6, u_stage_3 +45.5.

Register hold ends under 10 ps at FF on the final layout, by the gate trees of launch and capture (the five with the least slack; skew is the capture clock, late at FF, less the launch clock, early at FF, less pessimism removal):

.. csv-table::
   :header: "Launch tree", "Capture tree", "Ends", "Worst slack", "Its skew"
   :delim: |

   ``u_align.u_out_gate.u_icg`` | ``u_held_clock_gate.u_icg`` | 111 | +2.0 | 31.5
   ``core_clk`` | ``u_control_clock_gate.u_icg`` | 8 | +2.9 | 25.2
   ``u_control_clock_gate.u_icg`` | ``u_control_clock_gate.u_icg`` | 14 | +4.1 | 18.7
   ``u_rd_issue.u_queue_gate.u_icg`` | ``u_read_clock_gate.u_icg`` | 9 | +4.8 | 21.6
   ``u_xlat.u_table_gate.u_icg`` | ``u_control_clock_gate.u_icg`` | 11 | +4.9 | 25.0

Each gate tree's mean arrival at the tree stage (placement estimate) and on the final layout, and its drift (ps):

.. csv-table::
   :header: "Gate tree", "Flip-flops", "Late, tree stage", "Late, final", "Drift late", "Early, tree stage", "Early, final", "Drift early"
   :delim: |

   ``core_clk`` | 501 | 370.9 | 368.0 | -2.9 | 184.7 | 183.5 | -1.2
   ``fabric_clk`` | 122 | 94.9 | 91.6 | -3.3 | 46.4 | 44.9 | -1.5
   ``u_align.u_carry_gate.u_icg`` | 587 | 393.6 | 390.4 | -3.2 | 202.3 | 199.9 | -2.4
   ``u_align.u_input_gate.u_icg`` | 751 | 381.6 | 380.4 | -1.2 | 192.8 | 192.1 | -0.7
   ``u_align.u_out_gate.u_icg`` | 722 | 382.1 | 379.6 | -2.5 | 195.3 | 193.2 | -2.1
   ``u_control_clock_gate.u_icg`` | 2,221 | 372.6 | 368.9 | -3.7 | 187.3 | 185.4 | -1.9
   ``u_held_clock_gate.u_icg`` | 7,148 | 372.3 | 370.9 | -1.4 | 189.6 | 188.4 | -1.2
   ``u_rd_issue.u_queue_gate.u_icg`` | 1,408 | 377.3 | 370.1 | -7.2 | 190.4 | 186.6 | -3.8
   ``u_read_clock_gate.u_icg`` | 1,157 | 378.8 | 373.1 | -5.7 | 192.6 | 189.7 | -2.9
   ``u_stage.u_gather_gate.u_icg`` | 587 | 381.9 | 377.7 | -4.2 | 193.4 | 190.8 | -2.6
   ``u_stage.u_output_gate.u_icg`` | 587 | 382.3 | 381.2 | -1.1 | 192.6 | 192.0 | -0.6
   ``u_stage.u_third_gate.u_icg`` | 587 | 382.1 | 383.5 | +1.4 | 192.3 | 193.0 | +0.7
   ``u_stream_table.u_data_gate.u_icg`` | 1,488 | 371.6 | 367.0 | -4.6 | 186.6 | 184.1 | -2.5
   ``u_wr_issue.u_candidate_gate.u_icg`` | 2,576 | 371.3 | 369.8 | -1.5 | 189.2 | 188.4 | -0.8
   ``u_wr_issue.u_write_gate.u_icg`` | 724 | 369.9 | 366.3 | -3.6 | 187.6 | 185.2 | -2.4
   ``u_write_clock_gate.u_icg`` | 668 | 368.7 | 361.9 | -6.8 | 185.0 | 181.2 | -3.8
   ``u_xlat.u_table_gate.u_icg`` | 1,824 | 370.9 | 371.0 | +0.1 | 187.0 | 187.1 | +0.1

Other figures of the final layout
---------------------------------

.. csv-table::
   :header: "Figure", "Value"
   :delim: |

   cells | 75,744 (release 1.2: 76,311)
   lockup latches | 151 (5 to 16 a core chain)
   core chain lengths, fabric chain | 1,367 to 1,368, 107
   scan wire, pin to pin between scan cells, at the tree stage | 51.9 mm
   routed wire | 927.3 mm
   global route, last overflow; router check | 3 tracks (release 1.2: 3); 0 violations
   standard-cell power at TT, full load (``make power``) | 39.14 mW
   quarter load | 13.02 mW, 33.3% of full load (at most 40%)
   idle | 0.86 mW, 2.2% (at most 15%)

Next
----

The total fell to 921 hold cells with 161 at SRAM inputs, 99 of them at the descriptor cache, and setup kept +31.9 ps at SS from +28.7 ps at the tree stage.
Attempt 6 repairs setup at the tree stage to +40 ps, since from the tree stage to the final layout the worst setup moved by -6.9 to +36 ps in the attempts and the floor is +30 ps.
