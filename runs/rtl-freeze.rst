RTL freeze
==========

The RTL is frozen at commit 2bce457.
The whole sign-off run of commit cb03e5e, on that RTL, measured 99.5% of lines (1,525 of 1,533) and 99.3% of branches (732 of 737) over the twelve bench runs, against 90% for each.
The lines not reached are a branch of ``dru_held`` that flushes a stream's head entry before a new line (lines 292 to 294) and one else arm of ``dru_csr_core`` (a command not yet taken by the core).
Every bench run passes on the RTL and on the synthesized and routed netlists from random starts.
Later RTL changes need a reason from a report, a review or a failing test, and are recorded here.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Unit
     - Reason
   * - 2cd4a27
     - ``dru_stream_table``
     - failing bench case: an ABORT while a chunk ending in a held line was in flight left the stream ABORTING; the stream now flushes again once its last chunk has left the aligner
   * - dfc27e6
     - ``dru_xlat``, ``dru_stream_table``
     - failing bench case ``+test=faults``: a late translation response for a dropped chunk kept the chunk in the table
   * - dfc27e6
     - ``dru_fault``, ``dru_stream_table``
     - failing bench case ``+test=prq_backpressure``: ABORT ended while the stream's error page request waited at the output
   * - dfc27e6
     - ``dru_stage``, ``dru_held``, ``dru_desc_in``, ``dru_splitter``, ``dru_stream_table``
     - assertions on every SRAM access, no change of function
   * - 68f883d
     - ``dru_stream_table``
     - failing bench case ``+test=errors`` (abort as the line leaves): an ABORTING stream read IDLE with its last line still to be written
   * - 043d224
     - ``dru``, ``dru_stage``, ``dru_align``, ``dru_wr_issue``, ``dru_rd_issue``, ``dru_xlat``, ``dru_stream_table``, ``dru_desc_in``
     - power report: quarter-load standard-cell power 48.2% of full load against at most 40% (Archivolt-DRU power, section Results), addressed by stage clock gates below the root gates
   * - 056fa7e
     - ``dru_rd_issue``
     - power attempt 1: the chunk queue's gate stood open at quarter load while a chunk waited for staging credit
   * - 859528a
     - ``dru_stream_table``
     - failing bench case ``+test=abort_last_chunk``: the pop of a chunk issued in the ABORT's cycle or the next advanced the emptied queue to a count of 7, and old descriptors ran again after ENABLE
   * - c396f88
     - ``dru_stream_table``
     - failing bench case ``+test=abort_reflush``: an ABORTING stream whose error page request waited flushed itself about every six cycles, and STREAM_STATUS bit 12 read 1 with every line written
   * - b799e3a
     - ``dru_align``
     - failing bench case ``+test=full_load_misaligned``: 67.15 cycles per 4 KB against at most 66, the join stage refusing a source line after a chunk's last line made of carried bytes
   * - 34df74f
     - ``dru_wr_issue``
     - the same run: priority lines forced onto the write port after 16 cycles raised the candidate queue's almost-full flag and stopped the aligner
   * - 07aca90
     - ``dru``, ``dru_splitter``, ``dru_rd_issue``, ``dru_align``, ``dru_stream_table``
     - failing bench case ``+test=full_load_misaligned``: 66.32 / 66.28 cycles per 4 KB against at most 66, since a misaligned page read its shared source line twice and sent its shared destination line in two parts (66 R beats a page); the next chunk is formed at once after a page cut inside a line (``runs/follow-15.rst``)
   * - f1e9637
     - ``dru``, ``dru_wr_issue``, ``dru_held``, ``dru_pkg``
     - failing bench case ``+test=prio_wait``: a priority line could wait 95 cycles for the write port against the 33 that the specification stated before release 1.4; the forced take after 16 cycles is restored with a larger candidate queue (``runs/prio-29.rst``)
   * - eb91e1b
     - ``dru_wr_issue``
     - equivalence of the placed netlist ended INCONCLUSIVE: the six candidate slots were read by a three-bit pointer whose values 6 and 7 read an undefined value; the slots are read through a multiplexer that reads zero there
   * - fe19d29
     - ``dru_pkg``
     - floorplan check: 52.2% utilization at the floorplan with six candidate slots against 50% +- 2%; the queue has five slots (51.6%)

Dropped chunks with a response outstanding
------------------------------------------

The chunk table freed an entry only once both its responses were back, and a dropped chunk left the table only then.
With the destination response held until the stream reads PAUSED, the stream never paused (rule 2 of the protocol models), and when the response came it was still counted, so it raised a second page request and set the destination-faulted flag.
An ABORT waited for the held responses in the same way.

.. code-block:: text

   %Error: 17655000: dropped chunk, fault while paused: stream 0 not paused with the dropped chunk's response held: state 1 ...
   %Error: 17963000: stream 0 CKPT_POFF 0x3000800, expected 0x1000800
   %Error: 17963000: dropped chunk, fault while paused: 2 page requests, expected 1
   %Error: 27755000: abort before drop: stream 0 not IDLE: state 5 ...

The head entry is now dropped as soon as it is marked, and its slot stays reserved until both responses are back, because the response must not find a new chunk under its tag.
Each entry has a bit that says whether its fault still counts.
It is set at allocation and cleared once the entry's stream is neither in RUN nor in STOPPING.
A fault of a dropped entry therefore still counts before the pause, where it can only equal the stop byte, and is ignored after a pause, ABORT or error.
The bit is what keeps ``+test=faults`` (both pages of one chunk faulting 12 cycles apart) and ``+test=mixed +seed=2`` passing together with the new cases.
Two earlier attempts failed and were dropped.
Ignoring every response of a dropped entry lost the second fault of one chunk in ``+test=faults`` (``stream 1 CKPT_POFF 0x1000000, expected 0x3000000``) and in ``+test=mixed +seed=2`` (``page request out of fault order``), because the page faulted again after RESUME.
Keeping a dropped entry while its stream still had chunks in flight fixed the first but not the second, where the chunk was the stream's first.

Abort with a page request at the output
---------------------------------------

The ABORTING state ended on the issued-chunk count, the table count and ``wr_busy`` alone.
With ``prq_ready`` low and the stream's write error loaded into the output register, the stream read IDLE before the request was transferred (rule 5).

.. code-block:: text

   %Error: 2935000: abort with a request waiting: stream 0 left ABORTING with prq_ready low and prq_valid 1: state 0 ...

The fault handler now gives the stream table one bit per stream, set while the stream's pending-error bit is set or the output register holds a request of the stream (the stream field sits at bits 68:64 of both request words).
ABORTING ends only when that bit is clear.
The bit is decoded from registers and acts only on the next state of an ABORTING stream.

Results
-------

Bench at c7a9154, Verilator, each run with ``+verilator+seed+1``:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL at c7a9154
     - RTL with these changes
   * - ``errors``
     - pass
     - pass
   * - ``faults``
     - fail, 8 mismatches
     - pass, fault path 4 cycles
   * - ``full_load``
     - pass, 66 cycles a page
     - pass, 66 cycles a page
   * - ``idle``
     - pass
     - pass
   * - ``mixed``, seed 1
     - pass
     - pass
   * - ``mixed``, seed 2
     - pass
     - pass
   * - ``ordering``
     - pass
     - pass
   * - ``prq_backpressure``
     - fail, 1 mismatch
     - pass
   * - ``quarter_load``
     - pass
     - pass
   * - ``registers``
     - pass
     - pass
   * - ``reset_sweep``
     - pass
     - pass
   * - ``resets``
     - pass
     - pass

The full_load run starts and ends its measured pages at the same times as before (869 ns and 5,648 ns).
The sign-off bench step on this RTL passed eleven runs, with ``faults`` and ``prq_backpressure`` among them, and failed ``errors`` with 23 mismatches, all of a newer testbench case in that run (ABORT while a one-line chunk is between the read port and the write queue, ``64 bytes written after the stream read IDLE``).
These changes do not touch that drain path, and whether the RTL at c7a9154 fails the case in the same way was not checked.
Synthesis and timing were not run on these changes.
The new logic is eight flip-flops in the chunk table, each loaded through a 16-to-1 selection of a per-stream state decode, and a per-stream decode of five output-register bits into the ABORTING exit, all away from the translation port and the fault path.

SRAM access assertions
----------------------

Each unit that drives an SRAM read port checks, in every cycle out of reset, that an enabled cycle is a read or a write that the unit intends, and that a read is taken by the stage that holds its data.
The properties are combinational, because the SystemVerilog front end of Yosys rejects implication operators.
The two-port macros have separate read and write enables, so an enabled port is always one access, and their checks cover the requests.

.. list-table::
   :header-rows: 1

   * - Macros
     - Unit
     - Assertions
     - Property
   * - ``u_stage_0`` to ``u_stage_3``
     - ``dru_stage``
     - ``stage_access``, ``stage_read_taken``
     - A write cycle has a captured line to store. A read cycle is a ring read (``read_go``) that starts only when the serializer takes the last line of the previous read, so ``m_count`` holds the new lines in the next cycle.
   * - ``u_held_data_lo``, ``u_held_data_hi``
     - ``dru_held``
     - ``a_data_lo_access``, ``a_data_hi_access``, ``a_read_taken``
     - A write cycle writes the merge register back. A read cycle is also a mask read, which ``a_read_taken`` covers.
   * - ``u_held_mask``
     - ``dru_held``
     - ``a_mask_write``, ``a_read_taken``
     - A write comes from a valid merge register that writes back. A read loads the read stage (``read_valid`` with a reading operation) while its previous contents move to the merge register.
   * - ``u_desc_cache``
     - ``dru_desc_in``, ``dru_splitter``
     - ``a_cache_access``, ``a_cache_read_fetch``, ``a_cache_read_taken``
     - A write stores a row of the decided descriptor. A read answers a splitter request and is granted only in the fetch phase, and its row (``read_wait``) is taken in that phase.
   * - ``u_ckpt_count``
     - ``dru_stream_table``
     - ``a_count_read_taken``, ``a_count_write``
     - A read moves exactly one of the status and resume machines to its data cycle. A write is a granted pause of a stream in STOPPING.
   * - ``u_ckpt_dptr``, ``u_ckpt_poff``
     - ``dru_stream_table``
     - ``a_dptr_read_taken``, ``a_poff_read_taken``
     - A read is a status read that moves the status machine to its data cycle, never in a resume read cycle. The write port is driven by the fault handler's registered checkpoint write alone.

None of them fires in the twelve runs above.

Abort as the line leaves
------------------------

The ``errors`` case holds the read data of a one-line descriptor, writes ABORT, releases the data three to six cycles after the ABORT's address phase and keeps W low.
On the RTL at d1396bc, 23 of the 64 points read IDLE and then wrote the line (16 at six cycles, 3 at five and 4 at four).

.. code-block:: text

   %Error: 10094000: abort as the line leaves, stream 0, 6 cycles: 64 bytes written after the stream read IDLE
   %Error: 11460000: abort as the line leaves, stream 2, 5 cycles: 32 bytes written after the stream read IDLE
   23 mismatches

A stream counts as drained when its count of issued chunks is zero, no flush is under way and its copy of ``wr_busy`` is low.
The aligner's done pulse was registered once in the stream table, so the chunk left the count two cycles after its last line left the aligner.
The line reaches ``wr_busy`` one cycle later, because the write issue unit registers its busy bits from the candidate queue and the held unit, and the stream table registers them again.
In the cycle between, a stream with nothing else outstanding was drained and left ABORTING.
STOPPING used the same condition, so a pause could be granted in that cycle as well.

The done pulse now passes a second register (``done_late``) before it decrements the count, so the chunk leaves the count in the cycle in which ``wr_busy`` first shows its line.
Both terms of the drain condition stay registered, and the change adds six flip-flops.
Pauses and the end of ABORTING come one cycle later, and nothing else in the data path moves.

Bench, Verilator, each run with ``+verilator+seed+1``:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL at d1396bc
     - RTL with the change
   * - ``errors``
     - fail, 23 mismatches
     - pass
   * - ``faults``
     - pass
     - pass, fault path 4 cycles
   * - ``full_load``
     - pass, 66 cycles a page
     - pass, 66 cycles a page
   * - ``idle``
     - pass
     - pass
   * - ``mixed``, seed 1
     - pass
     - pass
   * - ``mixed``, seed 2
     - pass
     - pass
   * - ``ordering``
     - pass
     - pass
   * - ``prq_backpressure``
     - pass
     - pass
   * - ``quarter_load``
     - pass
     - pass
   * - ``registers``
     - pass
     - pass
   * - ``reset_sweep``
     - pass
     - pass
   * - ``resets``
     - pass
     - pass

The sign-off bench step on the changed RTL passed all twelve runs (16 of 16 items, ``bench_page_cycles`` 66, fault path at most 4 cycles), and the full_load pages start and end at 869 ns and 5,648 ns as before.

A second report had the ``errors`` case ``after an abort with a held line in flight`` stop stream 7 in ABORTING on the Yosys-read netlist used for mutants, while the RTL passed.
That netlist had been read from the RTL of 2bce457, before 2cd4a27 added the second flush of an aborting stream, and it was run with the later testbench that checks for it.
The RTL of 2bce457 in Verilator fails in the same way, at the same time and for the same stream, so the failure is the one that 2cd4a27 fixed and not a difference between the netlist and the RTL.

.. code-block:: text

   %Error: 29357000: after an abort with a held line in flight: stream 7 status state 5 queued 0 enabled 0 error 0 kind 0 resume 0 stop 0 busy 1 head 0x0000

No blocking assignment in a clocked block and no initial value is in the RTL, and the RTL passes ``errors`` with ``+verilator+seed`` 1 to 7, which change the start values of every register without reset.
A netlist read from the changed RTL with the same Yosys steps as the mutant netlist passes all twelve runs, and ``errors`` also with seeds 2 to 4.
The sign-off mutant step on the changed RTL passes all twelve runs twice with no mutant active.
Synthesis, timing and the gate-level runs on synthesized and routed netlists were not run on this change.

Stage clock gates
-----------------

The signed-off layout of 33a3115 met every limit that sign-off judges and missed the quarter-load power limit of the specification, 18.62 mW of standard-cell power against 38.61 mW at full load (48.2%, limit 40%).
The three root gates are enabled by busy flags that outstanding reads, writes and translations hold high for the whole transfer.
At quarter load the buffers below the root gates and the clock pins of the inferred gates therefore switch on every edge, although the registers behind them load one cycle in four, and the clock tree took 10.68 mW against 12.65 mW at full load.

.. list-table:: Standard-cell power of the final layout of 33a3115 at TT (mW)
   :header-rows: 1

   * - Workload
     - Registers and logic
     - Clock tree
     - Standard cells
   * - full load
     - 25.96
     - 12.65
     - 38.61
   * - quarter load
     - 7.94
     - 10.68
     - 18.62

Commit 043d224 adds twelve stage gates below the root gates, as given in Archivolt-DRU specification, section Clocks and resets.
The held unit takes its own gate (``u_held_clock_gate``), opened by ``part_valid`` and ``flush_valid`` and held open by an enable register on the ungated clock that is loaded with the synchronized reset and the unit's busy flag.
The data banks of read staging, the aligner, write issue, read issue's chunk queue, the translation port's chunk table and the stream table's per-stream offsets take gates opened by the valid of the stage before their load.
The descriptor intake gives the stream table ``push_pending`` (a descriptor's second row decided), which is high in every cycle in which ``push_valid`` can be, and ``flush_ready`` is ANDed with the held unit's enable.
Each bank has an assertion that it loads only while its gate is open.
The port capture registers and the control registers of the stream table, scheduler, splitter, fault handler and translation port stay on the root gates, whose enables are unchanged, so a response in the cycle after its request is still taken.
A run of the testbench with every peer at zero latency, ``+test=full_load +rd_latency=0 +wr_latency=0 +xlat_latency=0``, covers a response in the cycle after its request, and ``make bench-latency`` runs it on the RTL and on the synthesized and layout netlists.
The testbench itself is unchanged.

The sign-off bench step (Verilator) was run on the RTL of 043d224 with the zero-latency run added to its list of runs, and all thirteen runs passed (17 of 17 items).
The RTL before the change is that of the release run of 7320a6f, whose bench step passed the twelve runs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 7320a6f, release run
     - RTL of 043d224
   * - ``errors``
     - pass
     - pass
   * - ``faults``
     - pass
     - pass, fault path 4 cycles
   * - ``full_load``
     - pass, 66 cycles a page
     - pass, 66 cycles a page (65.99)
   * - ``full_load`` at zero peer latency
     - not run
     - pass, 66 cycles a page (65.99)
   * - ``idle``
     - pass
     - pass, no macro enabled
   * - ``mixed``, seed 1
     - pass
     - pass
   * - ``mixed``, seed 2
     - pass
     - pass
   * - ``ordering``
     - pass
     - pass
   * - ``prq_backpressure``
     - pass
     - pass
   * - ``quarter_load``
     - pass
     - pass, 264 cycles a page
   * - ``registers``
     - pass
     - pass
   * - ``reset_sweep``
     - pass
     - pass
   * - ``resets``
     - pass
     - pass

.. code-block:: text

   fault path: worst 4 cycles
   full load: 314560 bytes in 5068 cycles, 65.99 cycles per 4 KB
   quarter load: 264.00 cycles per 4 KB
   PASS  bench        17 of 17 items passed, 872 s

The measurement windows of the three workloads start and end at the same times as before (full load 869 to 5,648 ns, quarter load 1,281 to 9,248 ns, idle 135 to 6,159 ns), so the power of a new layout is measured over the same traffic.
The four-state reset check (``make check-reset-x``) passes on this RTL:

.. code-block:: text

   PASS reset x: every control output low in reset and known for 64 fabric cycles after it

The layout of this RTL gave a quarter-load ratio of 33.4% (power attempt 1 in the runs table).

Commit 056fa7e narrows the gate of read issue's chunk queue to the cycles in which no chunk is current or the current one is on its last burst, because at quarter load a chunk waits at the port while staging credit holds back the current one, and the gate stood open in most cycles.
Its assertion (``queue_gate_open``) checks in every run that the queue loads only under the open gate.
All twelve runs pass on its RTL, and the zero-latency run with them (fault path 4 cycles, 66 cycles a page at both latencies).

On the RTL of e4bdc11, which carries both changes, the sign-off command's bench, coverage and mutants checks pass (lines 99.6%, branches 99.5%, mutants 27 of 30 and 18 of 20), and its gatesim check passes all twelve runs on the synthesized and the final netlists (24 of 24 items), as do equivalence of both netlists with the RTL (equiv, 6 of 6, and rtl, 6 of 6) in the sign-off run of that layout.
