Record run 6: release 1.3's layout with patience 8, stopped before its timing audit ended
=========================================================================================

The record run was made again in the release clone of record run 5, moved to 3d3bf32 (``patience = 8`` in ``signoff/dru.toml``, and the tree stage without two procedures that it did not call, which reran the stages from the tree stage; the final netlist is the same byte for byte as attempt 6's and record run 5's).
``signoff run signoff/dru.toml -j 8 --record`` started at 00:42 UTC and was stopped at 02:20 UTC with 25 checks passed and none failed.
The timing audit of ``func`` at SS, which the four checks ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` read, did not start until 01:28, when a job slot came free, and after 52 minutes it had written 49,800 rows and was still in its first census of the ports (1,341 of 1,734 ports); on release 1.2's layout the whole audit took 57 and 58 minutes.
The audit's second census times each bit of a port group alone where the group's paths change after the exceptions are applied, and release 1.2's audit shows such changes, so its time depends on the layout; at the rate of record runs 5 and 6 the audit of release 1.3's layout needs well over an hour, and how much of the 160 minutes that patience 8 gives it takes is not known.
No record was written, ``runs/signoff.csv`` keeps release 1.2's, and release 1.3 is not signed off.
The machine's memory in use peaked at 25 GB (sampled every 30 s).

The checks that ended before the run was stopped::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 8 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 65 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 114 s
   PASS  crossings    8 of 8 items passed, 198 s
   PASS  lvs          7 of 7 items passed, 1660 s
   PASS  placement    4 of 4 items passed, 2258 s
   PASS  equiv        6 of 6 items passed, 2369 s
   PASS  parasitics   3 of 3 items passed, 2753 s
   PASS  electrical   13 of 13 items passed, 2753 s
   PASS  slack        36 of 36 items passed, 2758 s
   PASS  corners      11 of 11 items passed, 2758 s
   PASS  grid         7 of 7 items passed, 3536 s
   PASS  bench        16 of 16 items passed, 3570 s
   PASS  coverage     3 of 3 items passed, 3670 s
   PASS  rtl          6 of 6 items passed, 3731 s
   PASS  power        4 of 4 items passed, 3844 s
   PASS  gatesim      24 of 24 items passed, 4403 s
   PASS  ir           2 of 2 items passed, 4514 s
   PASS  macros       19 of 19 items passed, 4533 s
   PASS  routing      6 of 6 items passed, 4876 s
   PASS  drc          3 of 3 items passed, 4905 s
   PASS  mutants      2 of 2 items passed, 5115 s

The worst path of each mode, corner and check, from the run's timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, ps); they equal record run 5's::

   func   SS  setup      74.3  u_xlat.response_read$_DFFE_PP_ -> u_stream_table.queue_count[20]$_DFFE_PP_/D
   func   SS  hold        4.1  axi_rdata[72] -> u_stage.r_data[72]$_DFFE_PP_/D
   func   TT  setup     143.1  xlat_req_ready -> u_xlat.spare_valid$_DFF_P_/D
   func   TT  hold        5.6  axi_rdata[72] -> u_stage.r_data[72]$_DFFE_PP_/D
   func   FF  setup     167.1  xlat_rsp_valid -> control_enable$_SDFF_PP1_/D
   func   FF  hold        2.1  u_held.merge_data[245]$_DFFE_PP_ -> u_held.u_held_data_lo.g_64x256.u_macro/wd_in[245]
   shift  SS  setup     499.7  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_/D
   shift  SS  hold        9.7  u_align.carry_data[484]$_DFFE_PP_ -> u_align.out_line[306]$_DFFE_PP_/SI
   shift  TT  setup     621.6  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_/D
   shift  TT  hold        6.3  u_align.carry_data[484]$_DFFE_PP_ -> u_align.out_line[306]$_DFFE_PP_/SI
   shift  FF  setup     689.3  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_/D
   shift  FF  hold        2.1  u_held.merge_data[245]$_DFFE_PP_ -> u_held.u_held_data_lo.g_64x256.u_macro/wd_in[245]
