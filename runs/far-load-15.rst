Far loads of the scan enable: slew at sign-off
==============================================

Record run 9 on release 1.5's first layout failed ``electrical`` on 15 pins over the slew limit of 320 ps at SS, in both modes::

   fail slew/func/SS: 15 pins over; worst u_wr_issue.w_data_q[384]$_DFFE_PP_/SE 0.3475 ns (at most 0.32), u_wr_issue.w_data_q[385]$_DFFE_PP_/SE 0.3474 ns (at most 0.32)
   fail slew/shift/SS: 15 pins over; worst u_wr_issue.w_data_q[384]$_DFFE_PP_/SE 0.3475 ns (at most 0.32), u_wr_issue.w_data_q[385]$_DFFE_PP_/SE 0.3474 ns (at most 0.32)

The pins are the scan enable inputs of 13 flip-flops of write issue's data register and of two clock gates (323 to 347 ps).
They hang at x 2 to 51 um on one branch of the scan enable tree, a ``BUFx3`` at (67, 207) um whose net reaches 29 loads over a half perimeter of 164 um with 39 fF of wire.
The ECO stage found no pin over its limit, because its timer puts no wire resistance into a load's slew: on the same net and with sign-off's own parasitics it reads 165 ps at the worst pin, half of sign-off's 347 ps.
Its margin on slew would not have caught the net either, since 2,253 pins read above 150 ps in that timer.

The ECO stage now reads ``flow/far_loads.txt``, in which each line names a buffer cell and the load pins that it is to drive, and places that buffer at the loads' centre before any other repair.
The file lists the 15 pins, and a ``BUFx4f`` at (10.2, 174.7) um drives them.
The file is kept by hand from sign-off's slew report, and a new layout needs it checked against its own report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (record run 9, layout of 961d1ac)
     - After (the final layout, f29709d)
   * - pins over the slew limit, sign-off
     - 15 (worst 347 ps)
     - 0
   * - setup, ``func`` SS, sign-off
     - +63.0 ps
     - +62.8 ps
   * - hold, ``func`` SS / FF, sign-off
     - +8.2 / +1.5 ps
     - +8.2 / +1.5 ps
   * - setup, ``shift`` SS
     - +481.1 ps
     - +480.0 ps
   * - cells after the ECO stage
     - 78,762
     - 78,763

The final layout's sign-off checks were run as ``signoff run signoff/dru.toml --only rebuilt,size,structure,placement,crossings,grid,lvs,parasitics,electrical,slack,corners,equiv,macros,routing,drc,power,ir,gatesim -j 4`` with its own ``--out``::

   PASS  rebuilt      4 of 4 items passed, 16 s
   PASS  size         2 of 2 items passed, 105 s
   PASS  structure    7 of 7 items passed, 129 s
   PASS  placement    4 of 4 items passed, 221 s
   PASS  crossings    8 of 8 items passed, 404 s
   PASS  grid         7 of 7 items passed, 444 s
   PASS  lvs          7 of 7 items passed, 1065 s
   PASS  parasitics   3 of 3 items passed, 3144 s
   PASS  electrical   13 of 13 items passed, 3145 s
   PASS  slack        36 of 36 items passed, 3148 s
   PASS  corners      11 of 11 items passed, 3148 s
   PASS  equiv        6 of 6 items passed, 4587 s
   PASS  routing      6 of 6 items passed, 7031 s
   PASS  power        4 of 4 items passed, 7048 s
   PASS  ir           2 of 2 items passed, 7430 s
   PASS  macros       19 of 19 items passed, 7585 s
   PASS  gatesim      24 of 24 items passed, 7616 s
   PASS  drc          3 of 3 items passed, 8275 s
   SIGNOFF PARTIAL dru (not signed off): 18 passed; not run: lock, design, bench, coverage, mutants, rtl, frozen, antenna, clocks, sdc, constrained, exceptions, levels, goals, faults, record

Its figures: power 112.27 mW, setup +62.8 ps, hold +1.5 ps, 69,985 synthesized cells by its own count.

Not run on the final layout: the timing audit (``clocks``, ``sdc``, ``constrained``, ``exceptions``), ``design``, ``bench``, ``coverage``, ``mutants``, ``levels``, ``goals``, ``faults`` and ``record``, which record run 9 ran on the layout before the buffer; the two layouts have the same RTL.

The worst path of each mode, corner and check on the final layout, from that run's timing reports (ps)::

   func   SS  setup     62.8  xlat_rsp_valid -> u_xlat.response_valid[0]$_DFFE_PP_
   func   SS  hold       8.2  u_held.priority_stream[4]$_DFFE_PP_ -> u_wr_issue.urgent_wait[1]$_DFFE_PP_
   func   TT  setup    127.7  xlat_rsp_valid -> u_xlat.response_valid[0]$_DFFE_PP_
   func   TT  hold       6.4  u_stream_table.stat_rsp_data[15]$_DFFE_PP_ -> u_csr.u_core.response_data[15]$_DFFE_PP_
   func   FF  setup    166.9  xlat_rsp_valid -> u_xlat.response_valid[0]$_DFFE_PP_
   func   FF  hold       1.5  u_desc_in.entries[1][125]$_DFFE_PP_ -> u_desc_in.u_desc_cache.g_256x128.u_macro
   shift  SS  setup    480.0  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_
   shift  SS  hold       8.2  u_held.priority_stream[4]$_DFFE_PP_ -> u_wr_issue.urgent_wait[1]$_DFFE_PP_
   shift  TT  setup    607.2  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_
   shift  TT  hold       6.4  u_stream_table.stat_rsp_data[15]$_DFFE_PP_ -> u_csr.u_core.response_data[15]$_DFFE_PP_
   shift  FF  setup    677.7  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_
   shift  FF  hold       1.5  u_desc_in.entries[1][125]$_DFFE_PP_ -> u_desc_in.u_desc_cache.g_256x128.u_macro

The final layout after the ECO stage, drawn from its GDS by ``make picture-routed``, is ``runs/release-15-layout_routed.png``; ``doc/layout_routed.png`` stays release 1.4's, which the main branch builds.
