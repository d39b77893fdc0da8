Aligner trial 1: a queue of destination lines
=============================================

The run ``+test=full_load_misaligned`` (unchained 4 KB descriptors at random misaligned source and destination offsets, three queued for each stream) takes 66.32 cycles per 4 KB at 16 streams and 66.28 at 32 on the aligner with one pending and one held line register (commit 34df74f), against at most 66.0.
Each such descriptor needs exactly 66 R beats, 65 source lines and one read again at the destination page cut, and the aligner gives exactly 66 destination lines, one of them split at the source page cut.
The figure reaches 66.0 only if the R channel is busy in every cycle of the window.
Per chunk the aligner's source and destination lines differ by one either way, and with 16 or 32 streams interleaved the lines owed wander beyond what two registers hold, so the aligner refuses a source line in about 60 cycles of the window.

This trial (``runs/align-14-1-queue.diff``, applied to commit 34df74f) replaces the pending and held registers by an 8-entry queue of destination lines with 512 bits of data each.
A source line is taken whenever the queue has room for two lines, and the head and the next line can leave in one cycle, a full line to write issue and a partial line to the held unit, so the queue drains faster than one line a cycle.
Every line passes through the queue, which adds one cycle of latency.

.. list-table::
   :header-rows: 1

   * - Build, ``+seed``
     - Two registers (34df74f)
     - Refused
     - 8-line queue
     - Refused
   * - 16 streams, 1 (the bench's run)
     - 66.32
     - 103
     - 66.0096
     - 1
   * - 16 streams, 2
     - 66.27
     - 88
     - 65.9963
     - 0
   * - 16 streams, 3
     - 66.27
     - 89
     - 65.9975
     - 0
   * - 32 streams, 1 (the bench's run)
     - 66.28
     - 91
     - 66.0047
     - 2
   * - 32 streams, 2
     - 66.25
     - 78
     - 66.0129
     - 2
   * - 32 streams, 3
     - 66.24
     - 74
     - 66.0047
     - 1

Refusals are counted within the measured window.
With no refusal the figure still lies within about 0.01 of 66.0 either way, from the held lines in flight at the two ends of the window (one to three entries), and a 16-line queue gave 65.996 to 66.007 with no refusal in six runs.
A 4-line queue gave 66.03 to 66.06.

Synthesis of the trial gave 84,208 cells against 69,569 (21,203 to 25,792 registers, area 22,544 to 25,291 um\ :sup:`2`), most of them in the two 8-to-1 selects of 552-bit lines and the second output register.
Its worst path before repair was in write issue at -303.5 ps, against -247.2 ps in the aligner on 34df74f, and the aligner's own worst -128.4 ps.

The trial was not taken: it adds about 14,600 cells to a block already above its cell target, and it still misses 66.0 in two of the bench's runs by the lines in flight at the window's ends.
A margin below 66 needs 65 R beats a page, which means a chunk that does not read again the source line at a destination page cut.
The row ``full-load-misaligned`` of ``signoff/pending`` keeps the figure open.
Not run on the trial: the sign-off bench, layout and power.
