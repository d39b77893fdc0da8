Following chunks: a misaligned page in 65 cycles
================================================

An unchained 4 KB descriptor at misaligned source and destination offsets is cut into three chunks, at the source page end and at the destination page end.
At the destination page end the chunk boundary falls inside a source line, and both chunks read that line.
At the source page end it falls inside a destination line, and the aligner sent that line in two parts, one for each chunk, which the held-line unit merged.
Such a page therefore needed 66 R beats and 66 aligner output cycles, and the page figure could reach 66.0 only with the R channel and the aligner busy in every cycle.
Release 1.4 measured 66.32 and 66.28 cycles per 4 KB (``+test=full_load_misaligned``, 16 and 32 streams), and an 8-line queue in the aligner reached 66.00 to 66.01 (``align-14-1``).

The two chunks at a cut only need to reach the aligner one after the other, because the aligner's carried line then holds the shared source line's bytes and the first part of the shared destination line.
The splitter now forms a stream's next chunk at once after a chunk that ends at a page end of one side inside a line of the other side, also as the stream's third chunk in the chunk table, so the two leave the table next to each other.
Read issue does not read the shared source line again for such a chunk (nothing at all when the chunk lies in that line alone), and the aligner starts the chunk at its second source line.
At a source page end the aligner holds back the partial last line when the next chunk's description is already queued, joins it with that chunk's first source line and sends the line whole, and that line also ends the chunk before (both chunks, with ``done_two``, when it is the next chunk's only line).
Where read issue takes another chunk between the two, the shared source line is read again, and where the following chunk is not yet queued when the chunk's last source line is taken, the shared destination line is sent in two parts as before.

Commits: 9a91131 (following chunk, shared source line, joined destination line), 1f62360 (chunks that lie in one line, the second done).
Tests: ``+test=full_load_near`` (offsets 1 to 63 bytes apart, so that the middle chunk is under a line) and the follow runs (``follow_faults``, ``follow_errors``, ``follow_abort``, ``follow_disable``, ``follow_near``), all in ``make bench-repairs``; their cases in ``make bench-repairs-case`` take out the following chunk, the carried start, the queued check of a join, a chunk inside the carried line and the second done, and each makes its run fail.

Figures from the testbench's runs on the RTL (16 / 32 streams, ``+seed=1``, the testbench of e5e4563 on each commit's RTL):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``full_load_misaligned`` cycles per 4 KB
     - its R beats per 4 KB
     - ``full_load_near`` cycles per 4 KB
     - its R beats per 4 KB
   * - 2edd004 (release 1.4)
     - 66.32 / 66.28 (fails)
     - 66.25 / 66.23
     - 66.64 / 69.67 (fails)
     - 66.03 / 65.96
   * - the source side alone (not committed)
     - 66.00 / 66.00 (fails at 32)
     - not recorded
     - not run
     - not run
   * - 9a91131
     - 65.09 / 65.10
     - 65.09 / 65.10
     - 66.06 / 66.08 (fails)
     - 65.76 / 65.76
   * - 1f62360
     - 65.07 / 65.08
     - 65.07 / 65.08
     - 65.52 / 65.53
     - 65.22 / 65.21

R beats are counted in the window of the page figure, in which reads run ahead of writes; over a whole run of either test each source line is read once, 65 beats a page.
With the source side alone the aligner's 66 lines a page held the figure at 66.00, and the 32-stream run failed the limit by less than 0.005.
``+test=full_load_misaligned`` gave the same figures at read, write and translation latencies of 4, 4 and 4, 60, 10 and 60, and 96, 100 and 64 cycles.

Synthesis of 1f62360 at 16 streams gave 69,996 cells against release 1.4's 69,569, its estimate of the layout missing the clock by 2 ps against 1 ps.
Not run here: the Murphi fault model, whose descriptors have two chunks and so no third chunk of a stream (the protocol models' document says so); the twelve-run sign-off bench, coverage, mutants and the layout are in the record of the release that takes this change.
