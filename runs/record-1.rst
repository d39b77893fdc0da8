Whole sign-off run with the record
==================================

The flow of commit 33a3115 was built from an empty build folder (``make signoff``: synthesis to GDS and the hand-off views in 22 minutes), and the sign-off command then ran once with ``--record`` (``signoff run signoff/dru.toml -j 8 --record``, 65 minutes).
It wrote the twenty main figures to ``runs/signoff.csv``.
Every check passed but one hold item, so the verdict was SIGNOFF FAIL.

::

   PASS  rebuilt      4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed
           fail hold/func/SS: -0.003016 ns (at least 0), axi_rdata[270] to u_stage.r_data[270]$_DFFE_PP_/D; 3 of 46097 endpoints miss, by 0.003281 ns in all
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 232 points of power.sources; VSS at the 215 points of power.sources
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared

Worst paths
-----------

The first path of each report, by mode, corner and check, in ps:

.. csv-table::
   :header: "Mode", "Corner", "Check", "Slack", "From", "To"
   :delim: |

   func | SS | setup | +21.3 | ``u_fault.check_stream[3]`` | ``u_fault.queue_count[3]``
   func | SS | hold | -3.0 | ``axi_rdata[270]`` | ``u_stage.r_data[270]``
   func | TT | setup | +135.1 | ``xlat_req_ready`` | ``u_xlat.spare_valid``
   func | TT | hold | +3.1 | ``axi_rdata[440]`` | ``u_stage.r_data[440]``
   func | FF | setup | +167.0 | ``xlat_rsp_valid`` | ``control_enable``
   func | FF | hold | +0.9 | ``u_stage.g_data[392]`` | ``u_stage_1`` macro
   shift | SS | setup | +564.8 | ``core_rst_n`` | ``u_core_reset_sync.stage1``
   shift | SS | hold | +7.0 | ``scan_in[1]`` | ``u_csr.u_core.response_data[27]``
   shift | TT | setup | +670.9 | ``core_rst_n`` | ``u_core_reset_sync.stage1``
   shift | TT | hold | +7.8 | ``u_wr_issue.w_data_q[66]`` | ``u_align.out_line[611]``
   shift | FF | setup | +728.4 | ``core_rst_n`` | ``u_core_reset_sync.stage1``
   shift | FF | hold | +0.9 | ``u_stage.g_data[392]`` | ``u_stage_1`` macro

Hold at the AXI4 read data
--------------------------

Three AXI4 read data ends missed hold at SS by up to 3.0 ps, where the flow's own timing of the same layout read +4.7 ps.
The input budgets count from a register at the mean clock arrival (a procedure of the sign-off command's SDC library picks it), and sign-off's timer picked ``u_stream_table.stop_offset[413]`` at 275 ps, while the flow's timer picks another.
The capture registers behind the port buffers sit on the read group's tree 52 ps after that reference, so the difference of reference shows as a few picoseconds of hold at the ports alone.
At SS the spread of the tree is largest, which is why the miss is at the slow corner.

The ECO stage now puts a delay cell (HB1xp67) before every input port end under 14 ps of hold in the flow's timing, 163 ends, where setup has over 300 ps to spare (commit c86d76b).
On a trial build of that ECO, sign-off's ``slack`` check passed 36 of 36 items, and the release run below confirms it on a clean build.
The record keeps the figures of this run, -3.0 ps of hold among them; 2% of the period (18.9 ps) covers the change.

Not run here
------------

The own checks ran after this run on the same layout: gating 99.8%, SLVT 3.0%, four-state reset, scan shift and the IR map passed; the quarter-load power ratio (48.2%) and the comparison of the timing models with the flat block (prq_ready, 5.18 ps against 2 ps) failed, as ``signoff/pending`` lists.
