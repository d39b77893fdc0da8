Power attempt 1: stage gates
============================

Release 1.0 met every sign-off check but missed the quarter-load ratio, 48.2% of full-load standard-cell power against at most 40% (Archivolt-DRU power).
The three root gates passed every edge at quarter load, so the 494 buffers below them and the clock pins of about 3,000 inferred gates switched at the full clock rate while their registers loaded one cycle in four.

This attempt adds the stage gates of commit 043d224 below the root gates (Archivolt-DRU specification, section Clock gates).
The data banks of staging, the aligner, write issue, read issue, the translation table and the stream table's per-stream registers each get a gate opened by the valid one stage before their load, and the held unit gets a gate of its own.
The root gates, their enables and the layout scripts are those of release 1.0.
The layout was built from scratch at 043d224 (``make power LAYOUT_STAGE=12_eco`` in a clean worktree), and the clock tree by level was computed from the same activity files with the script of commit e4bdc11.

Results
-------

.. list-table:: Standard-cell power at TT on the final layout (mW)
   :header-rows: 1

   * - Workload
     - Registers
     - Logic
     - Clock tree
     - Standard cells
     - Release 1.0
   * - full load
     - 13.23
     - 12.95
     - 12.81
     - 39.00
     - 38.61
   * - quarter load
     - 3.90
     - 3.90
     - 5.21
     - 13.01
     - 18.62
   * - idle
     - 0.17
     - 0.08
     - 0.64
     - 0.89
     - 1.02

The quarter-load ratio is 33.4% (limit 40%) and the idle ratio 2.3% (limit 15%).

.. list-table:: Clock tree by level (mW)
   :header-rows: 1

   * - Level
     - Cells
     - Full load
     - Quarter load
     - Idle
   * - buffers above the root gates
     - 75
     - 0.45
     - 0.45
     - 0.45
   * - root gates
     - 3
     - 0.02
     - 0.02
     - 0.00
   * - buffers below the root gates
     - 220
     - 2.15
     - 2.15
     - 0.11
   * - stage gates
     - 12
     - 0.04
     - 0.02
     - 0.00
   * - buffers below the stage gates
     - 481
     - 5.77
     - 1.10
     - 0.00
   * - inferred gates
     - 3,026
     - 4.18
     - 1.43
     - 0.09
   * - buffers below the inferred gates
     - 81
     - 0.20
     - 0.05
     - 0.00

.. list-table:: Quarter load by root (mW)
   :header-rows: 1

   * - Root
     - Buffers below the root
     - Buffers below its stage gates
     - Inferred gates
   * - read
     - 0.63
     - 0.70
     - 0.80
   * - write
     - 0.41
     - 0.33
     - 0.41
   * - control
     - 1.11
     - 0.07
     - 0.18

The buffers below the stage gates fell from 5.77 to 1.10 mW between full and quarter load, and the held unit's tree (197 buffers) was closed for the whole quarter-load window.
The buffers between the root gates and the stage gates still switch on every edge, 2.15 mW, because the roots stay open.

Timing and tree
---------------

The flow's own timing after the ECO, with extracted parasitics::

   slow: worst setup slack 12.9, worst hold slack 9.4
   fast: worst setup slack 148.2, worst hold slack 4.1
   core_clk late arrival at 20510 registers: mean 393.6, 373.4 to 432.9, skew 59.5

The tree builder placed each stage gate 1 to 30 um from the centre of its registers and the root gates 13 to 113 um from theirs, away from the clock pin.
The layout has 4,900 hold cells against 3,282 in release 1.0 (``scripts/hold_cells.py``): 476 at port inputs, 863 at SRAM inputs, 2,699 at scan inputs and 862 between registers.
Most of the increase is on scan links and register paths that cross from one stage gate's tree to another's.

Next attempt
------------

The read issue's chunk queue (1,232 flip-flops) opens whenever a translated chunk is offered, and at quarter load a chunk waits at the port while staging credit holds back the current one, so this bank stays open in most cycles.
Attempt 2 opens it only while the current chunk is on its last burst, and places the root gates beside the clock pin, locked while the tree is built, to shorten the root trees that switch on every edge.
