Whole sign-off run of the release 1.2 layout with the record
============================================================

The layout of release 1.2 is that of scan attempt 2: chains restitched by the clock tree inside the tree stage with 129 lockup latches, and the ECO on sign-off's extraction at a 2 ps hold aim (flow of commit 4b0733b).
It was built from an empty ``build/`` folder (``make gds``, 12 minutes, the same DEF byte for byte as the attempt's own build), its views were written and committed (``make views``, 825d44b), and ``make signoff SIGNOFF_FLAGS="--record -j 8"`` then ran the sign-off command once with ``--record`` (1 hour 34 minutes, with other runs sharing the machine).
Every check passed, and the twenty figures were written to ``runs/signoff.csv``::

   PASS  structure    7 of 7 items passed, 42 s
           note: latches that are listed: 129
   PASS  crossings    8 of 8 items passed, 141 s
   PASS  bench        16 of 16 items passed, 981 s
   PASS  coverage     3 of 3 items passed, 1108 s
   PASS  lvs          7 of 7 items passed, 1214 s
   PASS  slack        36 of 36 items passed, 2120 s
   PASS  equiv        6 of 6 items passed, 2708 s
   PASS  power        4 of 4 items passed, 2856 s
   PASS  rtl          6 of 6 items passed, 3342 s
   PASS  ir           2 of 2 items passed, 3361 s
   PASS  gatesim      24 of 24 items passed, 3377 s
   PASS  drc          3 of 3 items passed, 3530 s
   PASS  mutants      2 of 2 items passed, 3727 s
   PASS  clocks       16 of 16 items passed, 5616 s
   PASS  sdc          21 of 21 items passed, 5618 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst path of each mode, corner and check, from the run's timing reports (ps)::

   func   SS  setup       36.3  xlat_req_ready -> u_xlat.spare_valid$_DFF_P_/D
   func   SS  hold         4.8  axi_rdata[39] -> u_stage.r_data[39]$_DFFE_PP_/D
   func   TT  setup      110.7  xlat_req_ready -> u_xlat.spare_valid$_DFF_P_/D
   func   TT  hold         5.3  u_csr.u_fabric.ahb_hrdata[1]$_DFFE_PP_ -> u_csr.u_fabric.scratch[3]$_DFFE_PP_/SI
   func   FF  setup      151.8  xlat_req_ready -> u_xlat.spare_valid$_DFF_P_/D
   func   FF  hold         1.8  u_held.merge_data[151]$_DFFE_PP_ -> u_held.u_held_data_lo.g_64x256.u_macro/wd_in[151]
   shift  SS  setup      492.7  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_/D
   shift  SS  hold        10.8  scan_in[12] -> u_stream_table.stop_offset[77]$_DFFE_PP_/SI
   shift  TT  setup      618.0  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_/D
   shift  TT  hold         5.3  u_csr.u_fabric.ahb_hrdata[1]$_DFFE_PP_ -> u_csr.u_fabric.scratch[3]$_DFFE_PP_/SI
   shift  FF  setup      686.9  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_/D
   shift  FF  hold         1.8  u_held.merge_data[151]$_DFFE_PP_ -> u_held.u_held_data_lo.g_64x256.u_macro/wd_in[151]

.. list-table:: Figures of the record
   :header-rows: 1

   * - Figure
     - Release 1.1 (``record-3``)
     - Release 1.2
   * - setup slack
     - 35.1 ps
     - 36.3 ps
   * - hold slack
     - 4.3 ps
     - 1.8 ps
   * - cell area
     - 13,951 um2
     - 13,710 um2
   * - wire length
     - 913,930 um
     - 930,691 um
   * - timed endpoints
     - 94,136
     - 94,394
   * - power (standard cells and SRAM estimate)
     - 118.68 mW
     - 118.67 mW

The worst hold at FF, 1.8 ps, is over the 8 ps uncertainty and equals the ECO's aim of 2 ps less the 0.15 ps by which the ECO's timer reads that SRAM input high (run record "Hold correlation of the ECO stage with sign-off").
The timed endpoints grew by 258; the 129 lockup latches each add a D input.
Mutants 7, 11 and 13 of the full draw and 102 and 108 of the control draw survive, as in release 1.1.
