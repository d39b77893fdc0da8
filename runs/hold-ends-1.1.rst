Register and SRAM hold ends of release 1.1
==========================================

The core clock of release 1.1 runs from ``core_clk`` through three root gates (``u_read_clock_gate``, ``u_write_clock_gate``, ``u_control_clock_gate``) and twelve stage gates to about 3,000 gates inferred from register enables, with about seven flip-flops each.
Every SRAM clock pin hangs on a BUFx8 of its own, fed from the net above the leaf buffer nearest the macro, so that it sits at the level of the leaf buffers of its gate's tree.
The macros' Liberty views ask 50 ps of hold at every input (address, enables, write data and mask) against their clock, at any slew, and serve both corners.
With the 8 ps of hold uncertainty an SRAM input therefore needs 58 ps of data delay more than the skew from its driving flip-flop to the macro, where a flip-flop that drives a macro directly gives about 50 ps at FF.

This record reads the twenty worst register-to-register and SRAM-input hold ends at FF, the clock arrival at the SRAM clock pins against their registers, and two changes to the tree stage that take skew out of those ends instead of padding their data paths.

Method
------

Every end is timed with the FF library alone, the functional constraints with the propagated clock, 5% on-chip variation and clock reconvergence pessimism removal, by ``scripts/hold_ends_read.tcl``.
The script lists each hold end with its worst path, the launch and capture clock paths by root, stage and inferred gate and leaf buffer, the arrivals, the pessimism removed, the skew, the data delay and the delay of the hold cells on the path.
It also lists every SRAM clock pin against the flip-flops that drive its inputs and those that its outputs feed, and every flip-flop clock pin by gate.
``HOLD_CORNER``, ``HOLD_LAYOUT``, ``HOLD_SPEF``, ``HOLD_WITHOUT_CELLS`` and ``HOLD_OUT`` choose the corner, the layout, its extraction, the removal of hold cells and the output folder.
An end's cause is skew between the trees of two gates where the two clock paths part above a stage gate and the skew alone is at least the miss, skew inside one gate's tree where they part below it, and a short data path where the end would miss with no skew at all.
Nominal skew is the skew without derates.

Two layouts of the release 1.1 build (4f1a263) were read:

* the tree stage's database (``10_cts.odb``), with its 3,239 hold cells taken out in memory and their loads joined to the nets that fed them (``HOLD_WITHOUT_CELLS=1``), wires estimated as the tree stage does, in the layout tool;
* the routed layout before the ECO (``11_route.def`` with ``11_route.spef``), hold cells in place, in OpenROAD. Its "without cells" slack is the slack less the delay from the input of the first hold cell on the path to the output of the last, which also takes out the wire into the first cell, so it reads a few picoseconds low.

On the routed layout the layout tool and OpenROAD agree within 0.1 ps on the clock arrival at all 20,510 flip-flops and on the median hold slack of every kind of end but the port inputs.
Sign-off, on the ECO's layout, reads the scan ends 0.2 ps and the register ends 1.1 ps from OpenROAD's figures (medians).
OpenROAD's own placement estimate of the tree stage's layout puts the clock 3 to 28 ps later than extraction, so the tree stage is read with the layout tool's estimate, which is within -12 to +5 ps of extraction (median -1.6 ps).

Register ends
-------------

Before its hold repair the tree stage's layout has 13 register ends under zero at FF (-60 ps in all) among about 20,000, and 60 under the ECO's aim of 7 ps.
Every one of the twenty worst is a path between the trees of two gates: the two clock paths part at the root buffer or below a root gate, so that 2.4 to 12.4 ps of pessimism is removed, against 22 to 35 ps of skew.
Between root trees (write, control, read, and the ungated registers of ``u_csr.u_core``) the nominal skew is 10 to 17 ps, and the derates on about 170 ps of unshared tree add another 15 to 18 ps.
The data paths are a flip-flop and one gate, 36 to 46 ps.
At SS 2 register ends miss before the repair.
The groups are ``u_wr_issue.err_stream_q`` to ``u_stream_table.write_error_stream`` (write to control), ``u_csr.u_core.word_addr`` to ``u_stream_table.status_addr`` (ungated to control), ``u_xlat.chunk`` to ``u_rd_issue.cur_line`` (control to read), ``u_align.a_s`` to ``u_align.carry_error`` (input to carry stage gate) and ``u_xlat.len`` to ``u_xlat.chunk`` (translation table gate to its root).

.. csv-table:: Twenty worst register hold ends at FF, tree stage without hold cells (ps)
   :header: "Rank", "End", "Start", "Launch clock", "Capture clock", "Launch", "Capture", "CRPR", "Skew", "Nominal skew", "Data", "Slack", "Cause"

   "1", "u_stream_table.write_error_stream[2]/D", "u_wr_issue.err_stream_q[2]/QN", "write, clockgate$_2953, clkbuf_leaf_9__022498_", "control, clockgate$_422, clkbuf_leaf_59__022485_", "186.1", "220.3", "2.4", "31.7", "13.9", "36.2", "-8.7", "skew between trees of two gates"
   "2", "u_stream_table.write_error_stream[1]/D", "u_wr_issue.err_stream_q[1]/QN", "write, clockgate$_2953, clkbuf_leaf_9__022498_", "control, clockgate$_422, clkbuf_leaf_59__022485_", "186.1", "220.2", "2.4", "31.7", "13.9", "36.4", "-8.3", "skew between trees of two gates"
   "3", "u_stream_table.write_error_stream[3]/D", "u_wr_issue.err_stream_q[3]/QN", "write, clockgate$_2953, clkbuf_leaf_9__022498_", "control, clockgate$_422, clkbuf_leaf_59__022485_", "186.1", "220.3", "2.4", "31.8", "13.9", "37.5", "-7.5", "skew between trees of two gates"
   "4", "u_stream_table.write_error_stream[4]/D", "u_wr_issue.err_stream_q[4]/QN", "write, clockgate$_2953, clkbuf_leaf_9__022498_", "control, clockgate$_422, clkbuf_leaf_59__022485_", "186.1", "220.3", "2.4", "31.8", "13.9", "37.6", "-7.0", "skew between trees of two gates"
   "5", "u_align.carry_error/D", "u_align.a_s[0]/QN", "read, align.input_gate, clockgate$_2040, clkbuf_leaf_4__022491_", "read, align.carry_gate, clockgate$_2198, clkbuf_0__024696_", "194.9", "239.7", "12.4", "32.4", "23.2", "40.9", "-5.9", "skew between trees of two gates"
   "6", "u_stream_table.write_error_stream[0]/D", "u_wr_issue.err_stream_q[0]/QN", "write, clockgate$_2953, clkbuf_leaf_9__022498_", "control, clockgate$_422, clkbuf_leaf_59__022485_", "186.1", "220.2", "2.4", "31.7", "13.8", "38.8", "-5.8", "skew between trees of two gates"
   "7", "u_stream_table.status_addr[6]/D", "u_csr.u_core.word_addr[4]/QN", "ungated, clockgate$_878, clkbuf_leaf_12_core_clk", "control, clockgate$_292, clkbuf_leaf_47__022485_", "184.9", "216.7", "4.8", "27.0", "11.8", "39.0", "-2.8", "skew between trees of two gates"
   "8", "u_stream_table.status_addr[2]/D", "u_csr.u_core.word_addr[0]/QN", "ungated, clockgate$_877, clkbuf_leaf_12_core_clk", "control, clockgate$_292, clkbuf_leaf_47__022485_", "185.2", "216.8", "4.8", "26.7", "11.5", "38.5", "-2.7", "skew between trees of two gates"
   "9", "u_stream_table.status_addr[5]/D", "u_csr.u_core.word_addr[3]/QN", "ungated, clockgate$_878, clkbuf_leaf_12_core_clk", "control, clockgate$_292, clkbuf_leaf_47__022485_", "184.9", "216.8", "4.8", "27.0", "11.8", "39.0", "-2.6", "skew between trees of two gates"
   "10", "u_stream_table.status_addr[3]/D", "u_csr.u_core.word_addr[1]/QN", "ungated, clockgate$_877, clkbuf_leaf_12_core_clk", "control, clockgate$_292, clkbuf_leaf_47__022485_", "185.2", "216.8", "4.8", "26.7", "11.5", "38.8", "-2.6", "skew between trees of two gates"
   "11", "u_stream_table.status_addr[4]/D", "u_csr.u_core.word_addr[2]/QN", "ungated, clockgate$_878, clkbuf_leaf_12_core_clk", "control, clockgate$_292, clkbuf_leaf_47__022485_", "184.9", "216.8", "4.8", "27.1", "11.8", "39.5", "-2.2", "skew between trees of two gates"
   "12", "u_rd_issue.cur_line[40]/D", "u_xlat.chunk[114]/QN", "control, clockgate$_148, clkbuf_leaf_40__022485_", "read, clockgate$_25, clkbuf_leaf_18__022484_", "187.7", "225.0", "2.4", "34.9", "16.7", "46.3", "-2.1", "skew between trees of two gates"
   "13", "u_stream_table.status_addr[7]/D", "u_csr.u_core.word_addr[5]/QN", "ungated, clockgate$_878, clkbuf_leaf_12_core_clk", "control, clockgate$_292, clkbuf_leaf_47__022485_", "184.9", "216.7", "4.8", "27.0", "11.8", "39.6", "-2.1", "skew between trees of two gates"
   "14", "u_xlat.chunk[3]/D", "u_xlat.len[65]/QN", "control, xlat.table_gate, clockgate$_498, clkbuf_leaf_11__022486_", "control, clockgate$_133, clkbuf_leaf_60__022485_", "187.7", "221.9", "12.1", "22.1", "13.8", "38.1", "1.0", "skew between trees of two gates"
   "15", "u_xlat.chunk[4]/D", "u_xlat.len[53]/QN", "control, xlat.table_gate, clockgate$_484, clkbuf_leaf_11__022486_", "control, clockgate$_133, clkbuf_leaf_60__022485_", "187.3", "221.8", "12.1", "22.3", "14.0", "38.4", "1.1", "skew between trees of two gates"
   "16", "u_xlat.chunk[9]/D", "u_xlat.len[58]/QN", "control, xlat.table_gate, clockgate$_484, clkbuf_leaf_11__022486_", "control, clockgate$_133, clkbuf_leaf_60__022485_", "187.4", "221.9", "12.1", "22.4", "14.1", "38.8", "1.4", "skew between trees of two gates"
   "17", "u_xlat.chunk[6]/D", "u_xlat.len[55]/QN", "control, xlat.table_gate, clockgate$_484, clkbuf_leaf_11__022486_", "control, clockgate$_133, clkbuf_leaf_60__022485_", "187.3", "221.8", "12.1", "22.4", "14.1", "39.2", "1.9", "skew between trees of two gates"
   "18", "u_xlat.chunk[5]/D", "u_xlat.len[67]/QN", "control, xlat.table_gate, clockgate$_498, clkbuf_leaf_11__022486_", "control, clockgate$_133, clkbuf_leaf_60__022485_", "187.7", "221.9", "12.1", "22.1", "13.7", "38.9", "1.9", "skew between trees of two gates"
   "19", "u_xlat.chunk[8]/D", "u_xlat.len[70]/QN", "control, xlat.table_gate, clockgate$_498, clkbuf_leaf_11__022486_", "control, clockgate$_133, clkbuf_leaf_60__022485_", "187.7", "221.9", "12.1", "22.1", "13.7", "39.4", "2.3", "skew between trees of two gates"
   "20", "u_stream_table.status_stream[0]/D", "u_csr.u_core.word_stream[0]/QN", "ungated, clockgate$_876, clkbuf_leaf_11_core_clk", "control, clockgate$_291, clkbuf_leaf_47__022485_", "187.2", "217.4", "4.8", "25.4", "10.0", "42.6", "3.0", "skew between trees of two gates"

On the routed layout the same groups carry 17 to 28 ps of hold cells each, and two more appear: ``u_align.out_line`` to ``u_held.queue_mask`` (align output gate to held-line gate, 99 ends under 7 ps without their cells) and the read root's own registers to ``u_align.a_s`` and ``u_align.a_f`` (76 ends).
The cause is the tree itself moving between the tree stage and the routed layout: the mean arrival of the align output gate's flip-flops comes 8.6 ps earlier once routed, while the held-line gate's moves by 1.6 ps and the align input gate's comes 3.1 ps later.
The tree stage repaired these ends to zero slack on its own estimate, so the ECO's aim of 7 ps pads them again.

Of the 690 hold cells that the final netlist counts as register to register, 263 sit behind an input port's buffer (``input*``, BUFx2) and serve port ends such as ``desc_data`` and ``axi_rdata``, because the hold cell count walks back through hold cells only.
The register ends proper took 427.

.. csv-table:: Twenty worst register hold ends at FF, routed layout, slack less the delay of hold cells on the path (ps)
   :header: "Rank", "End", "Start", "Launch clock", "Capture clock", "Launch", "Capture", "CRPR", "Skew", "Data", "Hold cells", "Slack", "Without cells", "Cause"

   "1", "u_held.queue_mask[154]/D", "u_align.out_line[30]/QN", "read, align.out_gate, clockgate$_1944, clkbuf_leaf_1__022490_", "write, held, clockgate$_1501, clkbuf_leaf_124__022489_", "183.2", "217.9", "2.4", "32.3", "32.1", "46.6", "33.3", "-13.2", "skew between trees of two gates"
   "2", "u_held.queue_mask[90]/D", "u_align.out_line[30]/QN", "read, align.out_gate, clockgate$_1944, clkbuf_leaf_1__022490_", "write, held, clockgate$_1410, clkbuf_leaf_122__022489_", "183.2", "217.2", "2.4", "31.5", "32.1", "46.6", "33.8", "-12.7", "skew between trees of two gates"
   "3", "u_stream_table.write_error_stream[4]/D", "u_wr_issue.err_stream_q[4]/QN", "write, clockgate$_2953, clkbuf_leaf_9__022498_", "control, clockgate$_422, clkbuf_leaf_59__022485_", "183.1", "217.3", "2.4", "31.8", "33.7", "25.8", "14.8", "-11.0", "skew between trees of two gates"
   "4", "u_stream_table.write_error_stream[3]/D", "u_wr_issue.err_stream_q[3]/QN", "write, clockgate$_2953, clkbuf_leaf_9__022498_", "control, clockgate$_422, clkbuf_leaf_59__022485_", "183.2", "217.3", "2.4", "31.7", "34.0", "27.2", "16.3", "-10.9", "skew between trees of two gates"
   "5", "u_stream_table.write_error_stream[1]/D", "u_wr_issue.err_stream_q[1]/QN", "write, clockgate$_2953, clkbuf_leaf_9__022498_", "control, clockgate$_422, clkbuf_leaf_59__022485_", "183.2", "217.2", "2.4", "31.6", "35.8", "25.3", "16.9", "-8.4", "skew between trees of two gates"
   "6", "u_stream_table.write_error_stream[2]/D", "u_wr_issue.err_stream_q[2]/QN", "write, clockgate$_2953, clkbuf_leaf_9__022498_", "control, clockgate$_422, clkbuf_leaf_59__022485_", "183.2", "217.3", "2.4", "31.7", "36.3", "25.1", "16.9", "-8.3", "skew between trees of two gates"
   "7", "u_stream_table.write_error_stream[0]/D", "u_wr_issue.err_stream_q[0]/QN", "write, clockgate$_2953, clkbuf_leaf_9__022498_", "control, clockgate$_422, clkbuf_leaf_59__022485_", "183.2", "217.2", "2.4", "31.6", "38.6", "25.5", "19.8", "-5.6", "skew between trees of two gates"
   "8", "u_stream_table.status_addr[2]/D", "u_csr.u_core.word_addr[0]/QN", "ungated, clockgate$_877, clkbuf_leaf_12_core_clk", "control, clockgate$_292, clkbuf_leaf_47__022485_", "182.3", "214.6", "4.9", "27.4", "36.4", "26.0", "20.5", "-5.5", "skew between trees of two gates"
   "9", "u_stream_table.status_addr[3]/D", "u_csr.u_core.word_addr[1]/QN", "ungated, clockgate$_877, clkbuf_leaf_12_core_clk", "control, clockgate$_292, clkbuf_leaf_47__022485_", "182.3", "214.5", "4.9", "27.4", "36.9", "27.7", "22.6", "-5.1", "skew between trees of two gates"
   "10", "u_stream_table.status_addr[6]/D", "u_csr.u_core.word_addr[4]/QN", "ungated, clockgate$_878, clkbuf_leaf_12_core_clk", "control, clockgate$_292, clkbuf_leaf_47__022485_", "181.8", "214.4", "4.9", "27.7", "38.1", "17.7", "13.5", "-4.3", "skew between trees of two gates"
   "11", "u_stream_table.status_addr[5]/D", "u_csr.u_core.word_addr[3]/QN", "ungated, clockgate$_878, clkbuf_leaf_12_core_clk", "control, clockgate$_292, clkbuf_leaf_47__022485_", "181.9", "214.6", "4.9", "27.8", "38.1", "18.3", "14.0", "-4.3", "skew between trees of two gates"
   "12", "u_stream_table.status_addr[7]/D", "u_csr.u_core.word_addr[5]/QN", "ungated, clockgate$_878, clkbuf_leaf_12_core_clk", "control, clockgate$_292, clkbuf_leaf_47__022485_", "181.8", "214.4", "4.9", "27.7", "38.7", "17.9", "14.3", "-3.7", "skew between trees of two gates"
   "13", "u_stream_table.status_addr[4]/D", "u_csr.u_core.word_addr[2]/QN", "ungated, clockgate$_878, clkbuf_leaf_12_core_clk", "control, clockgate$_292, clkbuf_leaf_47__022485_", "181.8", "214.5", "4.9", "27.8", "39.1", "18.7", "15.4", "-3.2", "skew between trees of two gates"
   "14", "u_held.queue_mask[218]/D", "u_align.out_line[30]/QN", "read, align.out_gate, clockgate$_1944, clkbuf_leaf_1__022490_", "write, held, clockgate$_1592, clkbuf_leaf_122__022489_", "183.2", "217.3", "2.4", "31.6", "42.2", "12.3", "9.5", "-2.8", "skew between trees of two gates"
   "15", "u_held.queue_mask[26]/D", "u_align.out_line[30]/QN", "read, align.out_gate, clockgate$_1944, clkbuf_leaf_1__022490_", "write, held, clockgate$_1319, clkbuf_leaf_122__022489_", "183.2", "217.2", "2.4", "31.6", "42.1", "12.3", "9.7", "-2.5", "skew between trees of two gates"
   "16", "u_align.a_s[29]/D", "u_align.cc_page[6]/QN", "read, clockgate$_39, clkbuf_leaf_27__022484_", "read, align.input_gate, clockgate$_2044, clkbuf_leaf_1__022491_", "191.5", "227.9", "12.0", "24.3", "35.9", "18.0", "16.1", "-1.9", "skew between trees of two gates"
   "17", "u_align.a_s[28]/D", "u_align.cc_page[5]/QN", "read, clockgate$_39, clkbuf_leaf_27__022484_", "read, align.input_gate, clockgate$_2044, clkbuf_leaf_1__022491_", "191.5", "227.8", "12.0", "24.3", "36.0", "17.9", "16.1", "-1.8", "skew between trees of two gates"
   "18", "u_align.a_s[27]/D", "u_align.cc_page[4]/QN", "read, clockgate$_39, clkbuf_leaf_27__022484_", "read, align.input_gate, clockgate$_2044, clkbuf_leaf_1__022491_", "191.6", "227.6", "12.0", "24.0", "36.1", "18.2", "16.8", "-1.4", "skew between trees of two gates"
   "19", "u_align.a_f[27]/D", "u_align.cc_page[4]/QN", "read, clockgate$_39, clkbuf_leaf_27__022484_", "read, align.input_gate, clockgate$_2034, clkbuf_leaf_3__022491_", "191.6", "226.7", "12.0", "23.2", "36.1", "18.2", "17.3", "-0.9", "skew between trees of two gates"
   "20", "u_align.a_f[29]/D", "u_align.cc_page[6]/QN", "read, clockgate$_39, clkbuf_leaf_27__022484_", "read, align.input_gate, clockgate$_2035, clkbuf_leaf_1__022491_", "191.5", "226.6", "12.0", "23.1", "35.9", "18.0", "17.2", "-0.8", "skew between trees of two gates"

SRAM ends
---------

Before its hold repair the tree stage's layout has 547 SRAM input ends under zero at FF (-4,307 ps in all) and 934 under 7 ps, and 6 at SS.
The SRAM buffer drives the macro's 25 fF clock pin, or 50 fF on a two-port macro whose read and write clocks share it, and takes 26 to 38 ps at FF, as long as a leaf buffer and an inferred gate together.
Its pin is therefore clocked with its driving flip-flops or after them, not a gate's delay ahead: 10 to 20 ps after them, nominal, at the checkpoint macros and the write port of ``u_held_mask``.
Every SRAM input end among the twenty worst is of that kind.
The staging macros ``u_stage_1`` to ``u_stage_3`` are the exception: their nearest leaf buffer hangs right below the net that feeds the read root's stage gates, so their pins come 49 to 53 ps ahead of their registers at FF and keep 44 to 82 ps of hold.

The clock advance that each macro needs at FF is its worst hold slack below, 6 to 32 ps, about twice that at SS.
Setup leaves room for it at every macro, least at the held-line data macros, whose inputs keep 48 and 62 ps at SS against the 25 and 39 ps that their advance costs there.
The read side never limits: an earlier clock only adds to the 348 to 619 ps of setup slack after the macros' outputs.
The buffer's place in the tree thus does not set the arrival that the macros' hold and setup ask.

.. csv-table:: Twenty worst SRAM input hold ends at FF, tree stage without hold cells (ps)
   :header: "Rank", "End", "Start", "Launch clock", "Capture clock", "Launch", "Capture", "CRPR", "Skew", "Nominal skew", "Data", "Slack", "Cause"

   "1", "u_ckpt.u_ckpt_dptr/wdata_in[5]", "u_fault.dptr_write_data[5]/QN", "control, clockgate$_175, clkbuf_leaf_50__022485_", "control, SRAM buffer u_ckpt_dptr", "186.2", "227.0", "15.2", "25.6", "20.2", "51.2", "-32.4", "SRAM clock late on its drivers"
   "2", "u_ckpt.u_ckpt_dptr/wdata_in[10]", "u_fault.dptr_write_data[10]/QN", "control, clockgate$_175, clkbuf_leaf_50__022485_", "control, SRAM buffer u_ckpt_dptr", "186.2", "227.0", "15.2", "25.6", "20.2", "51.4", "-32.2", "SRAM clock late on its drivers"
   "3", "u_ckpt.u_ckpt_dptr/wdata_in[8]", "u_fault.dptr_write_data[8]/QN", "control, clockgate$_175, clkbuf_leaf_50__022485_", "control, SRAM buffer u_ckpt_dptr", "186.2", "227.0", "15.2", "25.6", "20.1", "52.3", "-31.3", "SRAM clock late on its drivers"
   "4", "u_ckpt.u_ckpt_dptr/wdata_in[6]", "u_fault.dptr_write_data[6]/QN", "control, clockgate$_175, clkbuf_leaf_50__022485_", "control, SRAM buffer u_ckpt_dptr", "186.2", "227.0", "15.2", "25.6", "20.2", "52.3", "-31.2", "SRAM clock late on its drivers"
   "5", "u_ckpt.u_ckpt_dptr/wdata_in[7]", "u_fault.dptr_write_data[7]/QN", "control, clockgate$_175, clkbuf_leaf_50__022485_", "control, SRAM buffer u_ckpt_dptr", "186.3", "227.0", "15.2", "25.5", "20.1", "52.3", "-31.2", "SRAM clock late on its drivers"
   "6", "u_ckpt.u_ckpt_dptr/wdata_in[9]", "u_fault.dptr_write_data[9]/QN", "control, clockgate$_175, clkbuf_leaf_50__022485_", "control, SRAM buffer u_ckpt_dptr", "186.3", "227.0", "15.2", "25.5", "20.1", "53.2", "-30.3", "SRAM clock late on its drivers"
   "7", "u_ckpt.u_ckpt_dptr/wdata_in[11]", "u_fault.dptr_write_data[11]/QN", "control, clockgate$_175, clkbuf_leaf_50__022485_", "control, SRAM buffer u_ckpt_dptr", "186.2", "227.0", "15.2", "25.5", "20.1", "54.8", "-28.7", "SRAM clock late on its drivers"
   "8", "u_held.u_held_data_lo/wd_in[242]", "u_held.merge_data[242]/QN", "write, held, clockgate$_1273, clkbuf_leaf_144__022489_", "write, held, SRAM buffer u_held_data_lo", "187.5", "216.0", "15.7", "12.7", "8.3", "51.4", "-19.4", "SRAM clock late on its drivers"
   "9", "u_ckpt.u_ckpt_count/wdata_in[5]", "u_stream_table.stop_offset[453]/QN", "control, stream_table.data_gate, clockgate$_738, clkbuf_leaf_18__022487_", "control, SRAM buffer u_ckpt_count", "187.2", "224.7", "12.1", "25.4", "17.0", "64.1", "-19.3", "SRAM clock late on its drivers"
   "10", "u_held.u_held_data_lo/wd_in[244]", "u_held.merge_data[244]/QN", "write, held, clockgate$_1273, clkbuf_leaf_144__022489_", "write, held, SRAM buffer u_held_data_lo", "187.6", "216.0", "15.7", "12.7", "8.2", "51.7", "-19.0", "SRAM clock late on its drivers"
   "11", "u_ckpt.u_ckpt_count/wdata_in[8]", "u_stream_table.stop_offset[456]/QN", "control, stream_table.data_gate, clockgate$_739, clkbuf_leaf_20__022487_", "control, SRAM buffer u_ckpt_count", "186.3", "224.7", "12.1", "26.3", "18.0", "66.3", "-18.0", "SRAM clock late on its drivers"
   "12", "u_held.u_held_data_lo/wd_in[243]", "u_held.merge_data[243]/QN", "write, held, clockgate$_1273, clkbuf_leaf_144__022489_", "write, held, SRAM buffer u_held_data_lo", "187.6", "216.0", "15.7", "12.7", "8.3", "52.9", "-17.9", "SRAM clock late on its drivers"
   "13", "u_ckpt.u_ckpt_dptr/wdata_in[3]", "u_fault.dptr_write_data[3]/QN", "control, clockgate$_174, clkbuf_leaf_55__022485_", "control, SRAM buffer u_ckpt_dptr", "192.1", "227.0", "22.1", "12.7", "13.9", "52.9", "-17.8", "SRAM clock late on its drivers"
   "14", "u_ckpt.u_ckpt_count/wdata_in[4]", "u_stream_table.stop_offset[452]/QN", "control, stream_table.data_gate, clockgate$_738, clkbuf_leaf_18__022487_", "control, SRAM buffer u_ckpt_count", "187.3", "224.7", "12.1", "25.4", "16.9", "65.8", "-17.6", "SRAM clock late on its drivers"
   "15", "u_ckpt.u_ckpt_dptr/wdata_in[1]", "u_fault.dptr_write_data[1]/QN", "control, clockgate$_174, clkbuf_leaf_55__022485_", "control, SRAM buffer u_ckpt_dptr", "192.2", "227.0", "22.1", "12.7", "13.9", "53.1", "-17.6", "SRAM clock late on its drivers"
   "16", "u_ckpt.u_ckpt_count/wdata_in[10]", "u_stream_table.stop_offset[458]/QN", "control, stream_table.data_gate, clockgate$_739, clkbuf_leaf_20__022487_", "control, SRAM buffer u_ckpt_count", "186.3", "224.7", "12.1", "26.4", "18.0", "67.0", "-17.4", "SRAM clock late on its drivers"
   "17", "u_ckpt.u_ckpt_count/wdata_in[6]", "u_stream_table.stop_offset[454]/QN", "control, stream_table.data_gate, clockgate$_738, clkbuf_leaf_18__022487_", "control, SRAM buffer u_ckpt_count", "187.2", "224.7", "12.1", "25.4", "17.0", "66.1", "-17.3", "SRAM clock late on its drivers"
   "18", "u_held.u_held_mask/wdata_in[37]", "u_held.merge_mask[37]/QN", "write, held, clockgate$_1227, clkbuf_leaf_100__022489_", "write, held, SRAM buffer u_held_mask", "190.6", "226.9", "23.6", "12.8", "15.5", "53.5", "-17.3", "SRAM clock late on its drivers"
   "19", "u_ckpt.u_ckpt_dptr/wdata_in[4]", "u_fault.dptr_write_data[4]/QN", "control, clockgate$_174, clkbuf_leaf_55__022485_", "control, SRAM buffer u_ckpt_dptr", "192.1", "227.0", "22.1", "12.7", "13.9", "53.5", "-17.2", "SRAM clock late on its drivers"
   "20", "u_held.u_held_mask/wdata_in[50]", "u_held.merge_mask[50]/QN", "write, held, clockgate$_1229, clkbuf_leaf_101__022489_", "write, held, SRAM buffer u_held_mask", "190.3", "226.9", "23.6", "13.0", "15.8", "54.0", "-17.1", "SRAM clock late on its drivers"

.. csv-table:: Twenty worst SRAM input hold ends at FF, routed layout, slack less the delay of hold cells on the path (ps)
   :header: "Rank", "End", "Start", "Launch clock", "Capture clock", "Launch", "Capture", "CRPR", "Skew", "Data", "Hold cells", "Slack", "Without cells", "Cause"

   "1", "u_held.u_held_mask/wdata_in[13]", "u_held.merge_mask[13]/QN", "write, held, clockgate$_1223, clkbuf_leaf_100__022489_", "write, held, SRAM buffer u_held_mask", "191.9", "230.9", "23.2", "15.7", "29.0", "87.3", "42.5", "-44.8", "SRAM clock late on its drivers"
   "2", "u_ckpt.u_ckpt_dptr/wdata_in[7]", "u_fault.dptr_write_data[7]/QN", "control, clockgate$_175, clkbuf_leaf_50__022485_", "control, SRAM buffer u_ckpt_dptr", "184.1", "222.4", "15.0", "23.4", "38.1", "71.5", "28.2", "-43.3", "SRAM clock late on its drivers"
   "3", "u_ckpt.u_ckpt_dptr/wdata_in[8]", "u_fault.dptr_write_data[8]/QN", "control, clockgate$_175, clkbuf_leaf_50__022485_", "control, SRAM buffer u_ckpt_dptr", "184.0", "222.4", "15.0", "23.5", "39.0", "70.8", "28.4", "-42.4", "SRAM clock late on its drivers"
   "4", "u_ckpt.u_ckpt_dptr/wdata_in[5]", "u_fault.dptr_write_data[5]/QN", "control, clockgate$_175, clkbuf_leaf_50__022485_", "control, SRAM buffer u_ckpt_dptr", "183.8", "222.4", "15.0", "23.6", "39.7", "63.6", "21.7", "-41.9", "SRAM clock late on its drivers"
   "5", "u_ckpt.u_ckpt_dptr/wdata_in[9]", "u_fault.dptr_write_data[9]/QN", "control, clockgate$_175, clkbuf_leaf_50__022485_", "control, SRAM buffer u_ckpt_dptr", "184.1", "222.4", "15.0", "23.3", "39.6", "63.7", "22.0", "-41.7", "SRAM clock late on its drivers"
   "6", "u_ckpt.u_ckpt_dptr/wdata_in[10]", "u_fault.dptr_write_data[10]/QN", "control, clockgate$_175, clkbuf_leaf_50__022485_", "control, SRAM buffer u_ckpt_dptr", "183.9", "222.4", "15.0", "23.5", "40.0", "64.4", "22.8", "-41.5", "SRAM clock late on its drivers"
   "7", "u_ckpt.u_ckpt_dptr/wdata_in[11]", "u_fault.dptr_write_data[11]/QN", "control, clockgate$_175, clkbuf_leaf_50__022485_", "control, SRAM buffer u_ckpt_dptr", "184.0", "222.4", "15.0", "23.4", "40.3", "63.9", "22.9", "-41.1", "SRAM clock late on its drivers"
   "8", "u_ckpt.u_ckpt_dptr/wdata_in[6]", "u_fault.dptr_write_data[6]/QN", "control, clockgate$_175, clkbuf_leaf_50__022485_", "control, SRAM buffer u_ckpt_dptr", "183.9", "222.4", "15.0", "23.5", "40.7", "71.6", "30.8", "-40.8", "SRAM clock late on its drivers"
   "9", "u_held.u_held_data_lo/wd_in[212]", "u_held.merge_data[212]/QN", "write, held, clockgate$_1268, clkbuf_leaf_127__022489_", "write, held, SRAM buffer u_held_data_lo", "187.2", "213.7", "15.4", "11.2", "29.5", "99.2", "59.5", "-39.6", "SRAM clock late on its drivers"
   "10", "u_held.u_held_mask/waddr_in[3]", "u_held.merge_entry[3]/QN", "write, held, clockgate$_1231, clkbuf_leaf_82__022489_", "write, held, SRAM buffer u_held_mask", "188.0", "230.9", "19.4", "23.4", "42.5", "38.3", "-0.6", "-38.9", "SRAM clock late on its drivers"
   "11", "u_ckpt.u_ckpt_count/wdata_in[5]", "u_stream_table.stop_offset[453]/QN", "control, stream_table.data_gate, clockgate$_738, clkbuf_leaf_18__022487_", "control, SRAM buffer u_ckpt_count", "184.6", "222.8", "11.9", "26.3", "53.0", "60.1", "28.7", "-31.4", "SRAM clock late on its drivers"
   "12", "u_ckpt.u_ckpt_count/wdata_in[4]", "u_stream_table.stop_offset[452]/QN", "control, stream_table.data_gate, clockgate$_738, clkbuf_leaf_18__022487_", "control, SRAM buffer u_ckpt_count", "184.6", "222.8", "11.9", "26.3", "54.4", "54.2", "24.2", "-29.9", "SRAM clock late on its drivers"
   "13", "u_ckpt.u_ckpt_count/wdata_in[1]", "u_stream_table.stop_offset[449]/QN", "control, stream_table.data_gate, clockgate$_738, clkbuf_leaf_18__022487_", "control, SRAM buffer u_ckpt_count", "184.4", "222.8", "11.9", "26.5", "54.8", "53.9", "24.2", "-29.7", "SRAM clock late on its drivers"
   "14", "u_ckpt.u_ckpt_dptr/wdata_in[1]", "u_fault.dptr_write_data[1]/QN", "control, clockgate$_174, clkbuf_leaf_55__022485_", "control, SRAM buffer u_ckpt_dptr", "189.2", "222.4", "21.8", "11.4", "40.4", "50.0", "21.0", "-29.0", "SRAM clock late on its drivers"
   "15", "u_held.u_held_data_lo/wd_in[242]", "u_held.merge_data[242]/QN", "write, held, clockgate$_1273, clkbuf_leaf_144__022489_", "write, held, SRAM buffer u_held_data_lo", "186.1", "213.7", "15.4", "12.2", "41.2", "57.5", "28.6", "-29.0", "SRAM clock late on its drivers"
   "16", "u_ckpt.u_ckpt_count/wdata_in[2]", "u_stream_table.stop_offset[258]/QN", "control, stream_table.data_gate, clockgate$_708, clkbuf_leaf_18__022487_", "control, SRAM buffer u_ckpt_count", "184.6", "222.8", "11.9", "26.3", "55.5", "54.1", "25.3", "-28.8", "SRAM clock late on its drivers"
   "17", "u_ckpt.u_ckpt_count/wdata_in[16]", "u_stream_table.stop_offset[464]/QN", "control, stream_table.data_gate, clockgate$_740, clkbuf_leaf_2__022487_", "control, SRAM buffer u_ckpt_count", "185.8", "222.8", "11.9", "25.1", "54.5", "46.4", "17.8", "-28.6", "SRAM clock late on its drivers"
   "18", "u_ckpt.u_ckpt_count/wdata_in[17]", "u_stream_table.stop_offset[177]/QN", "control, stream_table.data_gate, clockgate$_695, clkbuf_leaf_4__022487_", "control, SRAM buffer u_ckpt_count", "184.3", "222.8", "11.9", "26.6", "56.1", "54.8", "26.3", "-28.5", "SRAM clock late on its drivers"
   "19", "u_ckpt.u_ckpt_dptr/wdata_in[3]", "u_fault.dptr_write_data[3]/QN", "control, clockgate$_174, clkbuf_leaf_55__022485_", "control, SRAM buffer u_ckpt_dptr", "189.1", "222.4", "21.8", "11.5", "41.1", "48.9", "20.5", "-28.4", "SRAM clock late on its drivers"
   "20", "u_held.u_held_data_lo/wd_in[244]", "u_held.merge_data[244]/QN", "write, held, clockgate$_1273, clkbuf_leaf_144__022489_", "write, held, SRAM buffer u_held_data_lo", "186.2", "213.7", "15.4", "12.1", "41.9", "57.4", "29.2", "-28.2", "SRAM clock late on its drivers"

.. csv-table:: SRAM clock pins against their registers on the routed layout (ps), and the worst input hold at FF without hold cells
   :header: "SRAM", "Pin", "Clock path", "FF early", "FF late", "Drivers FF early", "SS early", "SS late", "Drivers SS late", "Hold FF, tree stage", "Hold FF, routed", "Input setup SS", "Output setup SS"

   "u_ckpt.u_ckpt_count", "rclk", "control", "195.9", "222.8", "186.9", "337.8", "387.1", "372.9", "-7.9", "-16.2", "207.0", "505.7"
   "u_ckpt.u_ckpt_count", "wclk", "control", "196.0", "222.9", "185.4", "337.8", "387.1", "371.9", "-19.3", "-31.4", "216.9", "none"
   "u_ckpt.u_ckpt_dptr", "rclk", "control", "196.2", "223.0", "186.9", "339.4", "388.0", "372.9", "8.7", "7.7", "189.9", "510.8"
   "u_ckpt.u_ckpt_dptr", "wclk", "control", "195.7", "222.4", "188.0", "338.8", "387.4", "376.6", "-32.4", "-43.3", "592.2", "none"
   "u_ckpt.u_ckpt_poff", "rclk", "control", "198.2", "225.3", "186.9", "341.4", "390.4", "372.9", "19.3", "4.2", "186.0", "506.4"
   "u_ckpt.u_ckpt_poff", "wclk", "control", "197.7", "224.8", "188.4", "340.9", "389.8", "378.3", "-7.8", "-25.7", "624.0", "none"
   "u_desc_in.u_desc_cache", "clk", "ungated", "181.9", "206.0", "186.1", "318.1", "361.8", "374.4", "-15.1", "-24.2", "238.2", "349.1"
   "u_held.u_held_data_hi", "clk", "write, held", "187.1", "213.9", "188.6", "313.6", "360.9", "373.3", "-12.6", "-22.2", "47.9", "606.4"
   "u_held.u_held_data_lo", "clk", "write, held", "186.9", "213.7", "188.1", "312.3", "359.4", "374.4", "-19.4", "-39.6", "62.5", "546.8"
   "u_held.u_held_mask", "rclk", "write, held", "202.9", "231.4", "187.8", "345.2", "395.7", "374.0", "44.1", "42.6", "134.0", "347.9"
   "u_held.u_held_mask", "wclk", "write, held", "202.4", "230.9", "190.6", "344.7", "395.1", "380.3", "-17.3", "-44.8", "465.7", "none"
   "u_stage.u_stage_0", "clk", "read", "191.4", "218.0", "188.5", "332.8", "381.7", "376.1", "-6.0", "-14.3", "183.0", "452.9"
   "u_stage.u_stage_1", "clk", "read", "140.9", "160.2", "190.0", "238.8", "273.4", "378.3", "52.0", "43.9", "87.4", "608.8"
   "u_stage.u_stage_2", "clk", "read", "135.4", "153.8", "188.5", "220.4", "252.0", "376.1", "70.2", "67.5", "106.9", "618.9"
   "u_stage.u_stage_3", "clk", "read", "137.7", "156.3", "190.0", "222.6", "254.5", "378.3", "81.8", "76.9", "104.4", "607.2"

Gate trees
----------

The mean arrival at the flip-flops of each gate tree differs by up to 17 ps at FF between trees, and by up to 9 ps between the tree stage's estimate and the routed layout.

.. csv-table:: Clock arrival at the flip-flops of each gate tree (ps): mean early and late at FF and late at SS on the routed layout, and the tree stage estimate less the routed one at FF
   :header: "Root gate", "Stage gate", "Flip-flops", "FF early", "FF late", "SS late", "SS late, max", "Tree stage less routed"

   "none", "none", "438", "185.7", "213.0", "373.7", "383.1", "+1.5"
   "control", "none", "1924", "187.2", "215.6", "373.5", "384.6", "+1.4"
   "control", "stream_table.data_gate", "1280", "185.9", "216.1", "371.8", "376.0", "+2.5"
   "control", "xlat.table_gate", "1584", "188.5", "218.8", "376.8", "382.5", "-0.1"
   "read", "none", "1018", "189.7", "217.7", "376.9", "382.7", "+4.8"
   "read", "align.carry_gate", "513", "201.3", "232.6", "396.1", "403.4", "+2.7"
   "read", "align.input_gate", "657", "197.6", "227.3", "390.8", "398.1", "-3.1"
   "read", "align.out_gate", "631", "188.4", "217.6", "377.1", "401.0", "+8.6"
   "read", "rd_issue.queue_gate", "1232", "186.9", "217.1", "374.5", "379.8", "+5.2"
   "read", "stage.gather_gate", "513", "188.9", "218.8", "377.7", "381.6", "+4.3"
   "read", "stage.output_gate", "513", "196.9", "226.8", "390.4", "394.4", "-2.6"
   "read", "stage.third_gate", "513", "198.4", "228.7", "393.6", "396.9", "-4.4"
   "write", "none", "559", "184.0", "211.0", "369.3", "378.5", "+3.3"
   "write", "held_clock_gate", "6250", "188.8", "218.8", "373.5", "384.8", "+1.6"
   "write", "wr_issue.candidate_gate", "2252", "189.9", "220.5", "375.2", "379.7", "+1.0"
   "write", "wr_issue.write_gate", "633", "186.8", "216.5", "371.7", "383.5", "+2.8"

With the route stage's extraction rules loaded before the estimate (``HOLD_ESTIMATE_HOOK`` set to the route stage's hook), the tree stage's estimate comes within 8 ps of the routed arrival at every flip-flop (median 0.7 ps late).
The align output gate's tree still reads 5.9 ps late, and the trees of the align input and the staging output and third gates 5.5 to 6.3 ps early, which points at the routing of those branches near the staging column rather than at the estimate.

Changes to the tree stage
-------------------------

Two changes are proposed to ``flow/cts.tcl``, both after the tree and its SRAM buffers stand and before the chain order and any repair (``runs/scan-12-3-tree.diff``, routed as scan attempt 3 and not released):

1. SRAM buffer a level up. The buffer of each macro whose inputs miss hold at FF is fed from the net one buffer level higher in its gate's tree, which brings its pin 15 to 20 ps ahead at FF and 29 to 38 ps at SS. The setup repair mends what that costs at the held-line data macros (-14 and -16 ps at SS before it), and a move that leaves more than 30 ps to mend is taken back. The staging macros stay: ``u_stage_0`` shares a branch with the R capture registers, and a move there delays them and their port ends.
2. Clock delay at the launching gates. An inferred gate of 16 flip-flops or fewer whose flip-flops launch a path that misses hold at FF gets a BUFx4 in its clock path (about 14 ps at FF), where the data inputs of those flip-flops keep 16 ps of hold at FF and their paths 32 ps of setup at SS. Scan inputs are left to the chain order, which follows.

Two other changes were tried and dropped.
A buffer for each clock pin of a two-port macro saved 22 SRAM misses but cost 60 to 80 port hold cells, and BUFx12 SRAM buffers saved 98 misses at most.
Moving every SRAM buffer a level up, the staging macros included, hung ``u_stage_2`` and ``u_stage_3`` on the read root's first net by wires of 105 and 153 um and made the whole read tree 28 ps later, with 541 register misses.

Both changes were run as the whole tree stage of the current flow, with the chain order that it now makes, on the placement of release 1.1.
The "now" column is the same flow unchanged.

With both changes the tree stage makes 631 hold cells instead of 1,249, and its misses before the hold repair fall from 12 register and 545 SRAM ends to 3 and 9.
The SRAM cells fall from 576 to 18, and the register cells proper from 126 to 38.
Port ends miss as often as before (551 against 545) but by 12% more in all, and their cells rise by 24; either change alone leaves them better than now, and the cause was not isolated.
Late skew at SS grows from 36.6 to 47.0 ps because of the delayed gates, and the chain order needs 16 more lockup latches.

.. list-table:: Tree stage on the placement of release 1.1
   :header-rows: 1

   * - Figure
     - Now
     - SRAM buffers up
     - Clock delays
     - Both
   * - SRAM buffers moved, gates delayed
     - 0, 0
     - 7, 0
     - 0, 93
     - 7, 28
   * - register misses at FF before hold repair (ps in all)
     - 12 (-54)
     - 32 (-161)
     - 9 (-15)
     - 3 (-5)
   * - SRAM input misses at FF before hold repair (ps in all)
     - 545 (-4,294)
     - 54 (-208)
     - 197 (-1,333)
     - 9 (-9)
   * - port input misses at FF before hold repair (ps in all)
     - 545 (-10,130)
     - 508 (-9,611)
     - 534 (-9,593)
     - 551 (-11,346)
   * - hold cells, SRAM input
     - 576
     - 72
     - 220
     - 18
   * - hold cells, port input, with those behind port buffers
     - 545
     - 554
     - 569
     - 569
   * - hold cells, register to register, without those
     - 126
     - 87
     - 51
     - 38
   * - hold cells, scan input
     - 2
     - 2
     - 3
     - 6
   * - hold cells, total
     - 1,249
     - 715
     - 843
     - 631
   * - lockup latches
     - 129
     - 134
     - 159
     - 145
   * - worst setup slack at SS after repair (ps)
     - 35.1
     - 29.9
     - 38.7
     - 33.8
   * - late skew at SS (ps)
     - 36.6
     - 40.7
     - 51.0
     - 47.0
   * - cells, SLVT
     - 75,928, 6.9%
     - 75,399, 7.3%
     - 75,638, 7.1%
     - 75,352, 7.5%

The listed ends of the tree stage of release 1.1 are read again without hold cells in each of these layouts.
Of the twenty register ends, 12 miss now, 18 with the SRAM buffers moved (their capture trees carry the moved buffers' load), one with the clock delays and 3 with both.
Of the twenty SRAM ends, all miss now, 7 with the SRAM buffers moved, 19 with the clock delays and 2 with both (-0.8 and -0.6 ps, ``u_ckpt_dptr`` write data).

.. csv-table:: Hold slack at FF of the listed ends before hold repair (ps; "over 20" is not among the ends under 20 ps)
   :header: "End", "Release 1.1", "Now", "SRAM buffers up", "Clock delays", "Both"

   "u_stream_table.write_error_stream[2]/D", "-8.7", "-8.3", "-17.1", "5.8", "-0.8"
   "u_stream_table.write_error_stream[1]/D", "-8.3", "-7.4", "-16.2", "6.5", "0.1"
   "u_stream_table.write_error_stream[3]/D", "-7.5", "-8.6", "-17.6", "6.0", "-1.1"
   "u_stream_table.write_error_stream[4]/D", "-7.0", "-7.8", "-16.6", "5.8", "0.8"
   "u_align.carry_error/D", "-5.9", "-3.2", "-3.2", "-6.5", "-3.2"
   "u_stream_table.write_error_stream[0]/D", "-5.8", "-6.5", "-16.2", "over 20", "1.0"
   "u_stream_table.status_addr[6]/D", "-2.8", "-2.8", "-2.8", "11.9", "11.9"
   "u_stream_table.status_addr[2]/D", "-2.7", "-1.4", "-1.4", "11.7", "11.7"
   "u_stream_table.status_addr[5]/D", "-2.6", "-3.0", "-3.0", "11.6", "11.6"
   "u_stream_table.status_addr[3]/D", "-2.6", "3.0", "3.0", "13.6", "13.6"
   "u_stream_table.status_addr[4]/D", "-2.2", "-3.2", "-3.2", "11.4", "11.4"
   "u_rd_issue.cur_line[40]/D", "-2.1", "-0.5", "-0.5", "12.4", "12.4"
   "u_stream_table.status_addr[7]/D", "-2.1", "-1.6", "-1.6", "13.1", "13.1"
   "u_xlat.chunk[3]/D", "1.0", "3.0", "-6.6", "3.0", "7.9"
   "u_xlat.chunk[4]/D", "1.1", "1.3", "-8.3", "1.3", "6.2"
   "u_xlat.chunk[9]/D", "1.4", "1.4", "-8.2", "1.4", "6.3"
   "u_xlat.chunk[6]/D", "1.9", "1.4", "-8.2", "1.4", "6.3"
   "u_xlat.chunk[5]/D", "1.9", "2.8", "-6.8", "2.8", "7.6"
   "u_xlat.chunk[8]/D", "2.3", "2.9", "-6.8", "2.9", "7.7"
   "u_stream_table.status_stream[0]/D", "3.0", "4.3", "4.3", "3.0", "3.0"
   "u_ckpt.u_ckpt_dptr/wdata_in[5]", "-32.4", "-32.4", "-15.2", "-17.1", "0.1"
   "u_ckpt.u_ckpt_dptr/wdata_in[10]", "-32.2", "-30.8", "-13.6", "-18.3", "-0.8"
   "u_ckpt.u_ckpt_dptr/wdata_in[8]", "-31.3", "-32.2", "-15.0", "-17.0", "0.2"
   "u_ckpt.u_ckpt_dptr/wdata_in[6]", "-31.2", "-32.0", "-14.8", "-17.7", "-0.6"
   "u_ckpt.u_ckpt_dptr/wdata_in[7]", "-31.2", "-31.1", "-13.9", "-16.3", "0.9"
   "u_ckpt.u_ckpt_dptr/wdata_in[9]", "-30.3", "-25.7", "-8.5", "-13.1", "5.7"
   "u_ckpt.u_ckpt_dptr/wdata_in[11]", "-28.7", "-31.6", "-14.4", "-16.6", "0.5"
   "u_held.u_held_data_lo/wd_in[242]", "-19.4", "-18.4", "1.5", "3.6", "1.5"
   "u_ckpt.u_ckpt_count/wdata_in[5]", "-19.3", "-19.2", "3.1", "-15.9", "3.1"
   "u_held.u_held_data_lo/wd_in[244]", "-19.0", "-17.7", "2.1", "-5.6", "2.1"
   "u_ckpt.u_ckpt_count/wdata_in[8]", "-18.0", "-17.9", "4.6", "-16.1", "4.6"
   "u_held.u_held_data_lo/wd_in[243]", "-17.9", "-17.9", "1.9", "-4.5", "1.9"
   "u_ckpt.u_ckpt_dptr/wdata_in[3]", "-17.8", "-17.2", "3.8", "-18.7", "3.8"
   "u_ckpt.u_ckpt_count/wdata_in[4]", "-17.6", "-16.3", "6.1", "-15.7", "6.1"
   "u_ckpt.u_ckpt_dptr/wdata_in[1]", "-17.6", "-17.6", "3.5", "-19.0", "3.5"
   "u_ckpt.u_ckpt_count/wdata_in[10]", "-17.4", "-16.8", "5.6", "-3.5", "5.6"
   "u_ckpt.u_ckpt_count/wdata_in[6]", "-17.3", "-16.0", "6.3", "-17.1", "6.3"
   "u_held.u_held_mask/wdata_in[37]", "-17.3", "-17.0", "0.4", "-4.2", "0.4"
   "u_ckpt.u_ckpt_dptr/wdata_in[4]", "-17.2", "-17.3", "5.5", "-13.0", "5.5"
   "u_held.u_held_mask/wdata_in[50]", "-17.1", "-16.3", "0.6", "-5.3", "0.6"

.. csv-table:: SRAM clock pins at the tree stage, now and with both changes (ps)
   :header: "SRAM", "Pin", "FF early, now", "FF early, changed", "SS late, now", "SS late, changed", "Hold FF, now", "Hold FF, changed", "Input setup SS, now", "Input setup SS, changed"

   "u_ckpt.u_ckpt_count", "rclk", "197.5", "178.1", "388.3", "351.2", "-7.4", "10.6", "247.4", "189.1"
   "u_ckpt.u_ckpt_count", "wclk", "197.5", "178.2", "388.4", "351.2", "-19.3", "3.1", "261.3", "189.9"
   "u_ckpt.u_ckpt_dptr", "rclk", "199.8", "184.9", "394.2", "365.1", "7.2", "15.0", "175.9", "108.1"
   "u_ckpt.u_ckpt_dptr", "wclk", "199.8", "184.8", "394.2", "365.1", "-32.4", "-0.8", "638.6", "613.6"
   "u_ckpt.u_ckpt_poff", "rclk", "202.8", "188.2", "397.7", "369.0", "17.9", "34.8", "165.3", "98.1"
   "u_ckpt.u_ckpt_poff", "wclk", "202.8", "188.2", "397.7", "369.0", "-7.6", "15.1", "626.8", "601.0"
   "u_desc_in.u_desc_cache", "clk", "181.9", "167.4", "362.3", "330.0", "-15.5", "5.6", "199.9", "223.7"
   "u_held.u_held_data_hi", "clk", "189.6", "169.8", "362.9", "324.7", "-12.4", "10.3", "60.0", "53.7"
   "u_held.u_held_data_lo", "clk", "188.8", "171.5", "360.8", "326.7", "-18.4", "1.5", "71.2", "66.9"
   "u_held.u_held_mask", "rclk", "198.8", "182.1", "387.8", "352.7", "43.6", "57.5", "167.3", "154.1"
   "u_held.u_held_mask", "wclk", "198.7", "182.1", "387.8", "352.6", "-17.0", "-1.8", "493.0", "450.6"
   "u_stage.u_stage_0", "clk", "196.6", "196.6", "388.8", "388.8", "-5.4", "-2.7", "204.1", "223.5"
   "u_stage.u_stage_1", "clk", "137.5", "137.5", "269.0", "269.0", "50.8", "50.8", "85.5", "105.0"
   "u_stage.u_stage_2", "clk", "139.6", "139.6", "256.9", "256.9", "70.2", "69.6", "105.2", "117.9"
   "u_stage.u_stage_3", "clk", "142.2", "142.2", "259.9", "259.9", "81.8", "81.8", "95.7", "108.6"

Not checked
-----------

The changed tree stage was not routed, so the route stage's repair, the ECO and sign-off were not run on it, and the drift of each gate tree between the tree stage and the routed layout (up to 8.6 ps) was not measured with the changes.
A delay of about 6 ps on the align output gate's tree alone would lift 111 register ends of the routed layout over the ECO's aim and take 33 scan links under it, by a linear reading of the routed slacks, and was not tried.
Power, the ``clocks`` check with its port skew and clock-pin slew, and shift through the restitched chains were not run.
The shift mode was timed only inside the tree stage.
Two of the delayed gates clock the command word registers of the crossing from the fabric clock (``u_csr.u_core.word_addr``), whose data inputs carry no hold check, and the chain order then leaves one link after such a crossing end to the hold repair.
