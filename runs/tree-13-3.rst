Release 1.3, tree attempt 3: moved SRAM buffers beside their feed, port groups measured
=======================================================================================

The third attempt feeds each macro that misses hold from one level up and moves its buffer beside the new feed's driver.
Each move is measured on the port register groups' mean arrivals before and after it and taken back if a group moves by more than 0.3 ps; launch delays are taken worst miss first while the delayed flip-flops move the mean by at most 0.3 ps at SS.

The attempt was built from an empty build folder in a separate worktree of commit 2cdf35f, with the project's flow of release 1.3 but ``flow/cts.tcl`` replaced as ``runs/tree-13-3-cts.diff`` shows against the released one (``patch -p1 < runs/tree-13-3-cts.diff`` makes it), and judged with ``make hold-cells`` on the tree stage and the final layout, the tree report and ``make check-chains``.

The descriptor cache was left at the leaf level (its move shifted the descriptor intake registers by 1.22 ps); six macros were fed a level up; 32 inferred gates were delayed, for about 0.30 ps of mean.
After hold repair the tree stage kept only +11.6 ps of setup, at the read address of the pointer-offset regfile: the screen had passed it before hold repair, and the delay cells that mend its hold spent the rest.
A run that judged macros with their remaining hold misses as well (twice the miss at FF off the setup) took nothing back and gave the same tree stage; it was stopped and is not an attempt of its own.

Hold cells by kind of end (``make hold-cells``, walked back through hold cells and buffers)
-------------------------------------------------------------------------------------------

.. csv-table::
   :header: "Kind", "Tree stage", "Final layout", "Bar on the final layout"
   :delim: |

   port input | 561 | 688 | 674 (release 1.2 recount)
   SRAM input | 438 | 457 | 100
   scan input | 0 | 3 | 50
   register to register | 76 | 133 | 150
   no end | 0 | 0 | 0
   total | 1,075 | 1,281 | 974

Timing of the flow (its ECO report: extracted parasitics, SS and FF in one session, worst slack in ps)
------------------------------------------------------------------------------------------------------

.. csv-table::
   :header: "Scene", "Setup, tree stage", "Hold, tree stage", "Setup, final", "Hold, final"
   :delim: |

   ``func`` SS | +11.6 | +1.2 | +47.6 | +12.1
   ``func`` FF | +139.3 | +0.4 | +164.1 | +2.2
   ``shift`` SS | +482.8 | +2.7 | +489.3 | +12.1
   ``shift`` FF | +680.6 | +0.6 | +683.9 | +2.2

The flow times SS and FF only; this attempt was not timed at TT.

Clock reference (tree report of the final layout; late at SS, early at FF, ps)
------------------------------------------------------------------------------

Mean arrival over the 20,510 core flip-flops: 375.7 late (+0.4 against release 1.2's 375.3, range 360.4 to 410.4) and 189.9 early (+0.2 against 189.7); late skew 50.0 ps.

Offsets are a group's mean arrival less the block's; the change is against release 1.2's final layout.

.. csv-table::
   :header: "Port register group", "Offset late", "Offset early", "Change late", "Change early"
   :delim: |

   R capture | -1.0 | +0.6 | +0.3 | +0.3
   B capture | -6.5 | -5.9 | +0.9 | +0.3
   W capture | -26.2 | -14.0 | -1.3 | -0.8
   descriptor intake | -5.7 | -5.3 | -1.9 | -0.9
   translation response | -1.4 | -0.4 | +5.3 | +3.3
   page request | -16.6 | -8.9 | -1.9 | -1.2

SRAM clock pins against their drivers on the final layout: lead of the pin before the earliest driving flip-flop at FF (ps): u_ckpt_count +3.8, u_ckpt_dptr -0.9, u_ckpt_poff -25.5, u_desc_cache +0.6, u_held_data_hi +13.8, u_held_data_lo +11.1, u_held_mask -20.7, u_stage_0 -8.5, u_stage_1 +48.4, u_stage_2 +47.1, u_stage_3 +44.1.

Register hold ends under 10 ps at FF on the final layout, by the gate trees of launch and capture (the five with the least slack; skew is the capture clock, late at FF, less the launch clock, early at FF, less pessimism removal):

.. csv-table::
   :header: "Launch tree", "Capture tree", "Ends", "Worst slack", "Its skew"
   :delim: |

   ``core_clk`` | ``u_control_clock_gate.u_icg`` | 8 | +2.4 | 25.0
   ``u_control_clock_gate.u_icg`` | ``u_control_clock_gate.u_icg`` | 30 | +2.6 | 22.6
   ``u_rd_issue.u_queue_gate.u_icg`` | ``u_read_clock_gate.u_icg`` | 9 | +3.6 | 22.4
   ``u_xlat.u_table_gate.u_icg`` | ``u_control_clock_gate.u_icg`` | 23 | +3.8 | 19.5
   ``u_stream_table.u_data_gate.u_icg`` | ``u_control_clock_gate.u_icg`` | 11 | +5.4 | 19.0

Each gate tree's mean arrival at the tree stage (placement estimate) and on the final layout, and its drift (ps):

.. csv-table::
   :header: "Gate tree", "Flip-flops", "Late, tree stage", "Late, final", "Drift late", "Early, tree stage", "Early, final", "Drift early"
   :delim: |

   ``core_clk`` | 501 | 370.4 | 367.1 | -3.3 | 184.5 | 183.2 | -1.3
   ``fabric_clk`` | 122 | 94.9 | 91.7 | -3.2 | 46.4 | 44.9 | -1.5
   ``u_align.u_carry_gate.u_icg`` | 587 | 393.6 | 393.3 | -0.3 | 202.3 | 202.1 | -0.2
   ``u_align.u_input_gate.u_icg`` | 751 | 381.6 | 381.3 | -0.3 | 192.8 | 192.7 | -0.1
   ``u_align.u_out_gate.u_icg`` | 722 | 382.1 | 381.2 | -0.9 | 195.3 | 194.6 | -0.7
   ``u_control_clock_gate.u_icg`` | 2,221 | 371.0 | 367.9 | -3.1 | 186.8 | 185.1 | -1.7
   ``u_held_clock_gate.u_icg`` | 7,148 | 371.0 | 369.0 | -2.0 | 189.0 | 187.5 | -1.5
   ``u_rd_issue.u_queue_gate.u_icg`` | 1,408 | 377.3 | 371.0 | -6.3 | 190.4 | 187.2 | -3.2
   ``u_read_clock_gate.u_icg`` | 1,157 | 378.8 | 374.6 | -4.2 | 192.6 | 190.5 | -2.1
   ``u_stage.u_gather_gate.u_icg`` | 587 | 379.0 | 375.9 | -3.1 | 191.8 | 189.8 | -2.0
   ``u_stage.u_output_gate.u_icg`` | 587 | 382.3 | 381.5 | -0.8 | 192.6 | 192.4 | -0.2
   ``u_stage.u_third_gate.u_icg`` | 587 | 382.1 | 383.0 | +0.9 | 192.3 | 193.0 | +0.7
   ``u_stream_table.u_data_gate.u_icg`` | 1,488 | 372.2 | 366.8 | -5.4 | 186.9 | 184.0 | -2.9
   ``u_wr_issue.u_candidate_gate.u_icg`` | 2,576 | 371.3 | 373.6 | +2.3 | 189.2 | 190.3 | +1.1
   ``u_wr_issue.u_write_gate.u_icg`` | 724 | 369.9 | 367.1 | -2.8 | 187.6 | 185.5 | -2.1
   ``u_write_clock_gate.u_icg`` | 668 | 368.7 | 362.9 | -5.8 | 185.0 | 181.5 | -3.5
   ``u_xlat.u_table_gate.u_icg`` | 1,824 | 369.9 | 369.3 | -0.6 | 186.5 | 186.1 | -0.4

Other figures of the final layout
---------------------------------

.. csv-table::
   :header: "Figure", "Value"
   :delim: |

   cells | 76,108 (release 1.2: 76,311)
   lockup latches | 142 (4 to 14 a core chain)
   core chain lengths, fabric chain | 1,367 to 1,368, 107
   scan wire, pin to pin between scan cells, at the tree stage | 51.9 mm
   routed wire | 927.8 mm
   global route, last overflow; router check | 3 tracks (release 1.2: 3); 0 violations
   standard-cell power at TT, full load (``make power``) | 39.08 mW
   quarter load | 12.99 mW, 33.2% of full load (at most 40%)
   idle | 0.85 mW, 2.2% (at most 15%)

Next
----

Once routed, the pointer-offset regfile's and the held-line mask's pins came 25.5 and 20.7 ps after their drivers, the buffers now driving a long wire of their own, and the SRAM cells rose to 457 (94 and 136 at those two).
Attempt 4 keeps each moved buffer beside its macro, as the trial did, and allows a port group shift of 0.5 ps.
