Whole sign-off run of the layout of power attempt 2
===================================================

The layout of power attempt 2 (commit e4bdc11, built from an empty build folder) was given its views (``make views``, commit 95cfecc), and ``make signoff SIGNOFF_FLAGS=--record`` then ran the sign-off command once with ``--record`` at ``-j 6`` and the own checks after it, in 1 hour 42 minutes in all.
Every check passed but three hold items, so the verdict was SIGNOFF FAIL, and the layout did not become the release::

   FAIL  slack        33 of 36 items passed, 3577 s
           fail hold/func/SS: -0.006631 ns (at least 0), axi_rdata[27] to u_stage.r_data[27]$_DFFE_PP_/D; 13 of 46111 endpoints miss, by 0.03517 ns in all
           fail hold/func/FF: -0.000677 ns (at least 0), u_xlat.chunk[95]$_DFFE_PP_/QN to u_rd_issue.cur_line[21]$_DFFE_PP_/D; 2 of 46111 endpoints miss, by 0.001164 ns in all
           fail hold/shift/FF: -0.000677 ns (at least 0), u_xlat.chunk[95]$_DFFE_PP_/QN to u_rd_issue.cur_line[21]$_DFFE_PP_/D; 1 of 45148 endpoints miss, by 0.000677 ns in all
   PASS  clocks       16 of 16 items passed, 6062 s
   SIGNOFF FAIL dru (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

Cause
-----

The budgets of the input ports count from a register at the mean clock arrival.
Sign-off times each corner with that corner alone loaded, and its reference register for the AXI4 read data arrived at 320 ps at SS, while ``u_stage.r_data[27]`` is clocked at 383 ps at the far end of the read root's tree.
The ECO stage loads both corners in one session and read these ends at 14 ps of hold or more, so it gave them no delay cell.
A script that loads the slow corner alone read the same end at -7.1 ps on the flow's own parasitics, within 0.5 ps of sign-off.

The miss at FF is a register path, which the ECO had left at 4.5 ps or more and sign-off, with its own extraction, read at -0.7 ps, 5.2 ps less.

Fix
---

Commit 15a4136 lists the input port ends under 14 ps of hold at each corner with that corner alone loaded (``flow/port_hold_ends.tcl``, run on the routed stage), and the ECO gives each of them a delay cell as well as the ends that it finds itself.
Commit c4391a2 raises the ECO's own hold aim from 4.5 to 7 ps.
On the new ECO's output the single-corner script finds no input port end under 6 ps at either corner.

The own checks after the sign-off run passed but one, the least-latency run on the synthesized netlist, whose file list lacked the RVT models that stand for the LVT and SLVT cells (commit afe059e mends it, and all three runs then pass on this layout).
Clock gating was 99.8% of 20,617 flip-flops, SLVT 3.3% of 79,031 cells, the four-state reset check and scan shift through all 16 chains passed, and the quarter-load ratio was 33.2%.
