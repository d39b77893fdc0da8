Record run 6: release 1.3's layout with patience 8, stopped before its timing audit ended
=========================================================================================

The record run was made again in the release clone of record run 5, moved to 3d3bf32 (``patience = 8`` in ``signoff/dru.toml``, and the tree stage without two procedures that it did not call, which reran the stages from the tree stage; the final netlist is the same byte for byte as attempt 6's and record run 5's).
``signoff run signoff/dru.toml -j 8 --record`` started at 00:42 UTC and was stopped at 02:20 UTC, before the end of the session, with 25 checks passed and none failed.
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
