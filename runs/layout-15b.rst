Release 1.5 layout with the 33-cycle priority wait
=================================================

This is the layout of the RTL of f1e9637: release 1.5's RTL with write issue's forced take at 16 cycles and six candidate slots (``runs/prio-29.rst``), built by ``make gds`` and ``make views picture-routed`` at that commit.
No run of the sign-off command was made on it, so there is no sign-off report to excerpt; the figures below are the flow's own, with the parasitics that the ECO stage extracts.
The equivalence of its placed netlist with the RTL (``make eq``) ended inconclusive, for the reason in ``release-15-equivalence`` (``signoff/pending``), and the early sign-off run and the project's own checks on this layout were not completed.

The ECO stage's report (``build/flow/reports/eco.rpt``), after the ECO, extracted::

   slow: worst setup slack 58.4, worst hold slack 5.5
   fast: worst setup slack 164.8, worst hold slack 2.1
   shift_slow: worst setup slack 492.4, worst hold slack 11.3
   shift_fast: worst setup slack 686.3, worst hold slack 2.1
   core_clk late arrival at 22405 registers: mean 395.5, 376.5 to 437.6, skew 61.1
   core_clk early arrival at 22405 registers: mean 199.0, 187.7 to 222.4, skew 34.7
   pins over their slew or capacitance limit: 0
   eco: 160 cells new, resized or moved, 0 removed, 313 nets to route again

The worst path of each scene and check (ps), from ``flow/worst_paths.tcl`` on the final database::

   worst slow       setup    58.4  u_xlat.chunk[68]$_DFFE_PP_/QN -> u_rd_issue.prev_end_line[45]$_DFFE_PP_/D
   worst slow       hold      5.5  axi_rdata[145] -> u_stage.r_data[145]$_DFFE_PP_/D
   worst fast       setup   164.8  xlat_rsp_valid -> control_enable$_SDFF_PP1_/D
   worst fast       hold      2.1  u_align.out_line[452]$_DFFE_PP_/QN -> u_held.queue_data[1408]$_DFFE_PP_/D
   worst shift_slow setup   492.4  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_/D
   worst shift_slow hold     11.3  u_align.hold_data[268]$_DFFE_PP_/QN -> u_align.out_line[336]$_DFFE_PP_/D
   worst shift_fast setup   686.3  core_rst_n -> u_core_reset_sync.stage1$_DFF_P_/D
   worst shift_fast hold      2.1  u_align.out_line[452]$_DFFE_PP_/QN -> u_held.queue_data[1408]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5's final layout (``far-load-15``)
     - This layout
   * - cells, synthesized / final
     - 69,996 / 78,763
     - 71,502 / 80,414
   * - setup at SS, flow
     - +62.8 ps (sign-off)
     - +58.4 ps
   * - hold at FF, flow
     - +1.5 ps (sign-off)
     - +2.1 ps
   * - mean flip-flop arrival, late SS / early FF
     - about 384 / 193.5 ps
     - 395.5 / 199.0 ps
   * - SLVT share
     - 7.0%
     - 6.0%
   * - router violations
     - 0
     - 0 (empty final DRC report)
   * - worst input slew at SS, ``make far-loads``
     - 358.5 ps (sign-off 347.5)
     - 248.7 ps, so no far-load buffer

The routed picture is ``runs/release-15b-layout_routed.png``; ``doc/layout_routed.png`` stays release 1.4's, which the main branch builds.
Not run on this layout: the sign-off command (every check), the release run, power, IR, the hand-off model comparison, hold cells by kind and the cell account.
