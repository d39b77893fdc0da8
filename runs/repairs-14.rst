RTL repairs of release 1.4
==========================

Three defects found at the ports were mended in one change of the RTL (commits 859528a, c396f88, b799e3a and 34df74f), and each has a run of its own in the testbench, made by ``make bench-repairs`` on the RTL at 16 and 32 streams and by ``make bench-repairs-netlist`` on the synthesized and final netlists.
The sign-off bench takes twelve runs at most and already has twelve, so the three runs stand outside it.
Each was first run on the RTL of commit 5a08c5b, before the mends.

ABORT against the issue of a last chunk
---------------------------------------

An ABORT empties the stream's queue in the cycle in which the stream table takes it, but the chunk table learns of it only through the registered ``kill`` and drops the stream's entries from the second cycle after it.
A chunk that the chunk table passed on to read issue in the ABORT's cycle or the next was issued, and its registered pop then advanced the emptied queue: the count went from 0 to 7 and the head moved one slot on, so that after the next ENABLE the stream read and wrote completed and discarded descriptors again.
The queue now takes no advance while its stream is ABORTING.
Such a pop can only belong to a descriptor that the ABORT discarded, since the splitter forms no chunk for a stream outside RUN and ABORTING ends only once the chunk table holds no undropped chunk of the stream.
The late chunk still completes and is counted, and an assertion holds every queue count to at most four.
``make bench-repairs-case`` runs the test on the stream table with this repair taken out (``tests/cases/abort_late_pop.sed``), and it must fail.

Full load of unchained misaligned pages
---------------------------------------

The aligner's join stage gave one destination line a cycle and kept only a pending line whose data is the carried line.
When a chunk's last destination line came from carried bytes alone and the next chunk's first source line gave a line of its own, the chunk's second source line, which needs carried bytes, was refused for a cycle.
At line rate each refused cycle costs an R cycle, because staging credit then holds back read issue.
The join stage now has a held line register with data of its own, lines leave oldest first, and a source line is taken whenever its lines fit.
Write issue forced a priority line that had waited 16 cycles ahead of the candidates whatever their fill, and two such takes between gaps of the full lines brought the candidate queue to its almost-full mark, which stopped the aligner.
The forced take now waits until the candidate queue holds at most one line, and a line passed over for 31 more cycles takes the port regardless, so a priority line waits at most 95 cycles for the write port.

The figure stays above the limit of 66.0, as ``runs/align-14-1.rst`` explains, and the row ``full-load-misaligned`` of ``signoff/pending`` keeps it open; ``make bench-repairs`` reads the run as MISS while its page figure is its only mismatch.

An aborting stream that flushes itself
--------------------------------------

The second flush of an ABORT fired whenever the stream was ABORTING with no chunk in flight, no flush of its own busy and the registered ``write_busy`` set.
``write_busy`` includes the held unit's pending state of the flush just made, so each flush armed the next: a stream held in ABORTING by a waiting error page request flushed itself about every six cycles, and STREAM_STATUS bit 12 read 1 although every line had been written.
A bit of each stream now arms the second flush, set at the ABORT, or later while the stream is ABORTING, when a chunk of the stream is in flight, and cleared when the second flush is made.
``make bench-repairs-case`` runs the test with this bit taken out (``tests/cases/abort_reflush_unarmed.sed``), and it must fail.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mends (5a08c5b)
     - After (34df74f)
   * - ``abort_last_chunk``, 16 and 32 streams
     - fails at the 48th of 120 ABORT cycles (the run stops at the first failing point): 7 queued, head 0x008e, pages of an earlier descriptor translated after the ENABLE
     - 120 of 120 points pass
   * - ``full_load_misaligned``, 16 streams
     - 67.15 cycles per 4 KB, R busy in 98.6% of the cycles
     - 66.32, R busy in 99.9%
   * - ``full_load_misaligned``, 32 streams
     - 67.03
     - 66.28
   * - ``abort_reflush``, 16 streams
     - bit 12 set in 3 of 22 reads after the lines were written
     - in none of 22
   * - ``full_load``, the sign-off bench's page figure
     - 66 (65.99)
     - 66 (65.99)

On the RTL of commit 1011cd4 the sign-off command's bench passes all twelve runs (16 of 16 items; the ``full_load`` page figure 66, 65.99 cycles in its window), coverage reads 99.6% of lines and 99.5% of branches, and mutants catches 27 of 30 and 18 of 20 (``runs/mutants.rst``), in ``make ci`` on a clean checkout.
``make bench-repairs-case`` fails ``abort_last_chunk`` with the late pop put back (7 queued, head 0x0091, after ABORTING) and ``abort_reflush`` with the second flush unarmed (bit 12 set in a read 1,942 cycles after the last transfer), and fails ``full_load_misaligned`` rather than reading MISS when full lines are written with an empty strobe.

Not run: the three runs at 32 streams on a netlist (``make bench-repairs-netlist`` takes the 16-stream netlists that the flow builds), and ``abort_reflush`` at 32 streams.
