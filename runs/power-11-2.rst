Power attempt 2: read issue's queue gate and root gates at the clock pin
========================================================================

Attempt 1 (commit 043d224) met the quarter-load ratio at 33.4%, with two weaknesses in its clock tree.
The read issue's chunk queue opened whenever a chunk was offered, which at quarter load is most cycles, and the root gates sat 13 to 113 um from the clock pin, placed by the tree builder among their sinks.

This attempt changes both (commits 056fa7e and 0e59580).
The queue's gate opens only while no chunk is current or the current one is on its last burst, the only cycles in which read issue can take a chunk.
Before the tree is built, the root gates are moved to the core's edge beside the ``core_clk`` pin and locked there, and each stage gate is started at the centre of the registers that it clocks.
The layout was built from scratch at e4bdc11 with ``make power LAYOUT_STAGE=12_eco`` in a clean worktree.
It is the layout of release 1.1.

Results
-------

.. list-table:: Standard-cell power at TT on the final layout (mW)
   :header-rows: 1

   * - Workload
     - Registers
     - Logic
     - Clock tree
     - Standard cells
     - Attempt 1
   * - full load
     - 13.27
     - 13.26
     - 13.10
     - 39.63
     - 39.00
   * - quarter load
     - 3.90
     - 4.05
     - 5.19
     - 13.15
     - 13.01
   * - idle
     - 0.17
     - 0.08
     - 0.60
     - 0.85
     - 0.89

The quarter-load ratio is 33.2% (limit 40%) and the idle ratio 2.1% (limit 15%).

.. list-table:: Clock tree by level (mW)
   :header-rows: 1

   * - Level
     - Cells
     - Full load
     - Quarter load
     - Idle
     - Quarter load, attempt 1
   * - buffers above the root gates
     - 57
     - 0.39
     - 0.39
     - 0.39
     - 0.45
   * - root gates
     - 3
     - 0.01
     - 0.01
     - 0.00
     - 0.02
   * - buffers below the root gates
     - 303
     - 2.52
     - 2.52
     - 0.12
     - 2.15
   * - stage gates
     - 12
     - 0.08
     - 0.03
     - 0.00
     - 0.02
   * - buffers below the stage gates
     - 578
     - 5.75
     - 0.84
     - 0.00
     - 1.10
   * - inferred gates
     - 3,026
     - 4.04
     - 1.33
     - 0.08
     - 1.43
   * - buffers below the inferred gates
     - 102
     - 0.31
     - 0.08
     - 0.00
     - 0.05

The queue gate took 0.26 mW off the read root's stage trees at quarter load (0.70 to 0.44 mW).
Locking the root gates at the clock pin made their trees longer, 303 buffers against 220, and those switch on every edge while the roots are open, so the two changes nearly cancel.
The tree's skew at SS fell from 59.5 to 41.5 ps and the hold cells from 4,900 to 4,406.

Timing and tree
---------------

The flow's own timing after the ECO, with extracted parasitics::

   slow: worst setup slack 12.1, worst hold slack 9.9
   fast: worst setup slack 138.5, worst hold slack 4.3
   shift_slow: worst setup slack 472.1, worst hold slack 9.9
   shift_fast: worst setup slack 675.3, worst hold slack 4.3
   core_clk late arrival at 20510 registers: mean 376.2, 361.9 to 403.4, skew 41.5

The tree stage's report of the gates (``reports/clock_gates.rpt``, after the tree and its repair, late arrivals at SS in ps)::

   clock gates: 3 root, 12 stage; core_clk buffers (load) 45 (401 fF) above the root gates,
     303 (3161 fF) between root and stage gates, 578 (8629 fF) below stage gates, 102 below inferred gates
   gate                               level  off  bufs levels at_gate   regs   mean    max
   u_read_clock_gate.u_icg            root   122    92      8    50.0   1022  382.5  390.3
   u_control_clock_gate.u_icg         root    80   150      9    60.9   1930  375.2  397.7
   u_write_clock_gate.u_icg           root   163    61      8    49.8    559  373.8  377.4
   u_held_clock_gate.u_icg            stage    8   258      5   149.9   6254  374.2  387.8
   u_wr_issue.u_candidate_gate.u_icg  stage   10    39      3   182.9   2252  375.2  379.8
   u_xlat.u_table_gate.u_icg          stage    1    35      3   198.0   1584  374.3  379.1
   u_rd_issue.u_queue_gate.u_icg      stage    0    30      2   253.5   1232  381.3  385.6
   u_stream_table.u_data_gate.u_icg   stage    1    34      3   222.6   1280  375.7  379.7

The stage gates lie within 20 um of the centre of their registers (``off``), so their buffering is below them.

The enables of the root and stage gates meet setup at SS with 190 to 618 ps to spare (``make gate-enables LAYOUT_STAGE=12_eco``)::

   u_xlat.u_table_gate.u_icg               189.5  u_splitter.phase[1]$_DFFE_PP_/QN
   u_wr_issue.u_write_gate.u_icg           273.0  u_wr_issue.cand_live[2]$_DFFE_PP_/QN
   u_control_clock_gate.u_icg              328.6  control_enable$_SDFF_PP1_/QN
   u_held_clock_gate.u_icg                 350.5  u_align.out_part$_DFF_P_/QN
   u_write_clock_gate.u_icg                362.6  write_enable$_DFF_P_/QN
   u_read_clock_gate.u_icg                 399.8  read_enable$_DFF_P_/QN
   u_stream_table.u_data_gate.u_icg        417.2  u_splitter.phase[1]$_DFFE_PP_/QN
   u_stage.u_output_gate.u_icg             457.8  u_stage.m_count[1]$_DFF_P_/QN
   u_rd_issue.u_queue_gate.u_icg           462.8  u_rd_issue.cur_left[4]$_DFFE_PP_/QN
   u_align.u_out_gate.u_icg                478.8  u_align.pend_valid$_DFFE_PP_/QN
   u_align.u_carry_gate.u_icg              505.3  u_align.a_valid$_DFFE_PP_/QN
   u_wr_issue.u_candidate_gate.u_icg       522.4  u_align.out_full$_DFF_P_/QN
   u_stage.u_third_gate.u_icg              542.1  u_stage.m_count[1]$_DFF_P_/QN
   u_align.u_input_gate.u_icg              550.1  u_stage.o_valid$_DFF_P_/QN
   u_stage.u_gather_gate.u_icg             617.8  u_stage.r_valid$_DFF_P_/QN

The tightest, the translation table's gate, is opened through a decode of the splitter's phase register.

.. list-table:: Hold cells by kind of end (``scripts/hold_cells.py`` on the final netlist)
   :header-rows: 1

   * - End
     - Attempt 1
     - Attempt 2
   * - port input
     - 476
     - 444
   * - SRAM input
     - 863
     - 733
   * - scan input
     - 2,699
     - 2,701
   * - register to register
     - 862
     - 528
   * - total
     - 4,900
     - 4,406

Release 1.0 had 3,282 hold cells in all.
The increase is on scan links and register paths that run between the trees of different gates, whose insertion delays differ by up to 40 ps.
The release 1.0 figures by kind of end were counted by another method and are not repeated here.

Next attempt
------------

None was made, because the ratio is met.
The largest part left at quarter load is the buffers below the root gates, 2.52 mW, which switch while any read, write or translation is outstanding.
A root enable that follows the cycles in which a line moves, with the capture registers on gates of their own, would remove most of it.
