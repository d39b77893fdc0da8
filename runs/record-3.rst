Whole sign-off run of the release 1.1 layout with the record
============================================================

The layout of release 1.1 is that of power attempt 2 with the ECO of commit c4391a2, which gives a delay cell to each input port end under 14 ps of hold at either corner timed alone and aims the rest of hold at 7 ps.
It was built from the routed stage of power attempt 2 (``make eco``, then the GDS and ``make views``, committed as ed55506), and the sign-off command then ran once with ``--record`` (``signoff run signoff/dru.toml -j 8 --record``, 1 hour 20 minutes).
Every check passed, and the twenty figures were written to ``runs/signoff.csv`` (commit f6ae9ab)::

   PASS  rebuilt      4 of 4 items passed, 7 s
   PASS  equiv        6 of 6 items passed, 886 s
   PASS  rtl          6 of 6 items passed, 1131 s
   PASS  bench        16 of 16 items passed, 1687 s
   PASS  slack        36 of 36 items passed, 2000 s
   PASS  coverage     3 of 3 items passed, 2560 s
   PASS  power        4 of 4 items passed, 3052 s
   PASS  gatesim      24 of 24 items passed, 3391 s
   PASS  drc          3 of 3 items passed, 3548 s
   PASS  ir           2 of 2 items passed, 3595 s
   PASS  mutants      2 of 2 items passed, 3771 s
   PASS  clocks       16 of 16 items passed, 4796 s
   PASS  sdc          21 of 21 items passed, 4797 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst path of each mode, corner and check, from the run's timing reports (ps)::

   func   SS  setup       35.1  xlat_req_ready -> u_xlat.spare_valid$_DFF_P_
   func   SS  hold        10.1  u_held.entry_addr[106]$_DFFE_PP_ -> u_wr_issue.head_addr[14]$_DFFE_PP_
   func   TT  setup      110.0  xlat_req_ready -> u_xlat.spare_valid$_DFF_P_
   func   TT  hold         9.2  u_held.entry_addr[106]$_DFFE_PP_ -> u_wr_issue.head_addr[14]$_DFFE_PP_
   func   FF  setup      151.2  xlat_req_ready -> u_xlat.spare_valid$_DFF_P_
   func   FF  hold         4.3  u_held.merge_data[173]$_DFFE_PP_ -> u_held.u_held_data_lo.g_64x256.u_macro
   shift  SS  setup      491.7  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_
   shift  SS  hold        10.1  u_held.entry_addr[106]$_DFFE_PP_ -> u_wr_issue.head_addr[14]$_DFFE_PP_
   shift  FF  setup      685.8  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_
   shift  FF  hold         4.3  u_held.merge_data[173]$_DFFE_PP_ -> u_held.u_held_data_lo.g_64x256.u_macro

The AXI4 read data ends that failed hold in the run of power attempt 2 (-6.6 ps at SS) now pass, and the worst hold at SS is a register path.

.. list-table:: Figures of the record
   :header-rows: 1

   * - Figure
     - Release 1.0 (``record-1``)
     - Release 1.1
   * - setup slack (ps)
     - +21.3
     - +35.1
   * - hold slack (ps)
     - -3.0
     - +4.3
   * - power, sign-off's estimate with SRAM figures (mW)
     - 118.6
     - 118.7
   * - synthesized cells
     - 67,284
     - 67,307
   * - cell area (um2)
     - 13,645
     - 13,951
   * - wire length (um)
     - 895,161
     - 913,930

.. list-table:: Hold cells by kind of end (``scripts/hold_cells.py`` on the final netlist)
   :header-rows: 1

   * - End
     - Power attempt 2
     - Release 1.1
   * - port input
     - 444
     - 447
   * - SRAM input
     - 733
     - 791
   * - scan input
     - 2,701
     - 3,386
   * - register to register
     - 528
     - 690
   * - total
     - 4,406
     - 5,314

Release 1.0 had 3,282 hold cells.
The 7 ps aim of the ECO took about 900 more, most on scan links, and the layout has 79,939 cells.
