Mutant survivors
================

The sign-off mutants check draws 30 mutants over the whole design and 20 more in control logic, and runs the twelve bench runs on a copy of the netlist that carries all of them, one chosen per run.
The run before this record caught 23 of the 30 against a bar of 26, and 17 of the 20 against a bar of 14.
Each survivor below was run again on that mutated netlist with the bench as it now stands, and on the RTL with no mutant.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Now
     - Observed by
   * - 0
     - ``dru_held`` arrival match, bit 33 of the line address stuck at 0 for entry 25 (stream 12)
     - caught
     - ``+test=ordering``, held lines in frames with the upper address bits all ones: ``held line at pa 0xffffffffcef80 of stream 12 written 2 times, expected once``
   * - 26
     - ``dru_wr_issue`` own busy term of one tracking run stuck at 0
     - caught
     - ``+test=registers``, one-line writes of sixteen streams in turn: ``write tracking batch 23: stream 14 reads idle with a write response due``
   * - 30
     - ``dru_stream_table`` flush busy of stream 12 taken from the flush handshake of stream 14
     - not judged
     - ``+test=errors``, ABORT as the last line leaves (below); the RTL fails the same case
   * - 105
     - ``dru_wr_issue`` limit of 128 outstanding writes stuck open (control draw)
     - caught
     - ``+test=registers``, deep write tracking (below): ``deep write tracking: stream 9 reads idle with 235 writes open``
   * - 11
     - ``dru_sched`` exclusion of the stream in the output register dropped for stream 14
     - survives
     - none at the ports
   * - 13
     - ``dru_ckpt`` clock enable terms inverted
     - survives
     - none at the ports
   * - 7, 19, 108
     - root clock gate enables held open
     - survive
     - none at the ports

Mutants 0 and 26 are caught by cases that the bench gained after that run, in frames with the upper address bits set and in the write tracking of sixteen streams.

Mutant 11 lets the scheduler choose stream 14 again in the cycle in which the splitter takes it, when no other stream is a candidate.
The splitter checks the stream's eligibility again when it takes the choice, so the only effect is that a lone stream 14 forms its next chunk one cycle sooner.
Mutants 13, 7, 19 and 108 open a root clock gate in cycles in which it would be closed.
For the checkpoint enable (13) the terms that the inversion removes are covered by the stream table and the fault handler, which are busy in every cycle in which they drive a checkpoint access, so the gate is never closed when a register behind it must change.
The command and status read times that ``+test=reset_sweep`` prints (21 and 23 core cycles) are the same with mutant 13 or 11 as without.
Neither difference is one that the interface specification defines, so the bench does not test for it.

New cases
---------

ABORT as the last line leaves (``+test=errors``).
A stream gets a one-line descriptor whose read burst is held by the read model.
The ABORT write is started, and the burst's data is returned a set number of core cycles (3 to 6) after its address phase, with W held low, so that the ABORT takes effect as the line leaves the aligner.
STREAM_STATUS is read twice with W still held, W is released, and the stream is polled until it leaves ABORTING.
No byte of the descriptor may be written after the stream read IDLE.
Every stream is swept, with a partial line and a full line on alternate points.

On the RTL 23 of the 64 points fail, the first of them::

   %Error: 10094000: abort as the line leaves, stream 0, 6 cycles: 64 bytes written after the stream read IDLE

A wider sweep of 0 to 23 cycles failed at most points from 3 cycles on, with partial and full lines alike, and passed at 0 to 2, where the line reaches the write queue before the ABORT takes effect.
A stream in ABORTING is drained once its chunk count is zero and neither its flush nor its registered write-busy flag is set.
The chunk count drops two cycles after the aligner sends the last line, while the write-busy flag shows that line only three cycles after, so when the stream has no other line or write outstanding it reads IDLE with the line still to be written.
The flush handshake term that mutant 30 removes for stream 12 covers one cycle of this gap, so that mutant can be judged only once the drain condition of ABORTING covers a line between the aligner and the write queue.

Deep write tracking (``+test=registers``).
One stream copies six aligned pages at line rate with a write latency of 700 cycles, far above the stated 100, so that more writes are due than the block can track.
STREAM_STATUS is read throughout, and the stream must read busy (bit 12) whenever writes are open before and after the read.
On the RTL the run passes, with at most 128 writes open::

   deep write tracking: 66 status reads, at most 128 writes open

Run times
---------

Wall time of each run in seconds, on the plain RTL bench and on the mutated netlist with no mutant chosen, before and after these cases.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL before
     - RTL after
     - Mutated before
     - Mutated after
   * - full_load
     - 0.63
     - 0.62
     - 0.60
     - 0.59
   * - quarter_load
     - 0.44
     - 0.43
     - 0.42
     - 0.39
   * - idle
     - 0.03
     - 0.03
     - 0.06
     - 0.07
   * - faults
     - 0.66
     - 0.64
     - 0.44
     - 0.62
   * - ordering
     - 0.34
     - 0.34
     - 0.33
     - 0.33
   * - prq_backpressure
     - 0.09
     - 0.08
     - 0.09
     - 0.10
   * - errors
     - 0.65
     - 0.76
     - 0.69
     - 0.86
   * - resets
     - 0.81
     - 0.81
     - 0.85
     - 0.86
   * - reset_sweep
     - 0.59
     - 0.53
     - 0.86
     - 0.92
   * - registers
     - 1.20
     - 1.04
     - 1.03
     - 1.05
   * - mixed, seed 1
     - 0.54
     - 0.50
     - 0.49
     - 0.53
   * - mixed, seed 2
     - 0.39
     - 0.49
     - 0.44
     - 0.48
   * - all twelve
     - 6.4
     - 6.3
     - 6.3
     - 6.8

Simulated time grows only in two runs: ``errors`` from 18 to 30 us against its 40 us watchdog, and ``registers`` from 46 to 48 us against 100 us.
The times were taken one run at a time on a loaded machine, so differences of 0.1 s between columns are noise.
No run is long without a reason, and none was shortened: ``reset_sweep`` spends its 116 us of simulated time on one reset point per cycle of a command, a status read and a RESUME, and ``registers`` spends most of its 48 us on the 32 batches of write tracking that put every stream in every tracking place, both at about 1 s of wall time.

Results on the mutated netlist
------------------------------

With every mutant of both draws run through the nine runs that pass on the RTL, the survivors are 7, 11, 13, 19 and 30 of the draw over all modules, 102 and 108 of the control draw, and 15, 22 and 100, which ``+test=faults`` and ``+test=errors`` caught before.
Mutant 16 was set aside by the check.
With mutant 30 the ABORT sweep fails at one more point, stream 12 at 3 cycles, which passes without it::

   without:  ... 11:4 11:6 12:6 13:6 14:4 14:6 15:6
   with 30:  ... 11:4 11:6 12:3 12:6 13:4 13:5 13:6 14:6 15:6

Once 15, 22 and 100 are caught again, the draw over all modules gives 25 of 30, and 26 with mutant 30, and the control draw 18 of 20.

Not checked
-----------

Three runs fail on the RTL with no mutant: ``+test=faults`` and ``+test=prq_backpressure`` on the faults that their cases were written for, and ``+test=errors`` on the ABORT sweep above.
On the mutated netlist with no mutant ``+test=errors`` also stops a stream in ABORTING::

   %Error: 17695000: after an abort with a held line in flight: stream 7 status state 5 queued 0 enabled 0 error 0 kind 0 resume 0 stop 0 busy 1 head 0x0000

The same case passes on the RTL.
Until these pass, no mutant can be counted as caught by those three runs, and the counts above rest on the earlier verdicts for 15, 22 and 100.
Mutant 30 can be judged only after the drain condition of ABORTING is fixed, and a fix that moves the ABORT's timing can move the point at which it shows.

Release 1.1
-----------

The mutants check on the RTL of the stage gates (commit e4bdc11, ``make ci-mutants``) caught 27 of 30 against a bar of 26 and 18 of 20 against a bar of 14, in 20 minutes at ``-j 8``.
The survivors are 7, 11 and 13 of the draw over all modules and 102 and 108 of the control draw::

   survivor 7 (all): rtl/dru_align.sv:392: u_align.out_part stuck at 1 in 'cc_valid || a_valid || pend_valid || out_full || out_part', in the logic of u_align.busy
   survivor 102 (control): rtl/dru_wr_issue.sv:311: 'run_last == RUN_BITS'(i)' inverted, in the logic of u_wr_issue.run_count
   survivor 108 (control): rtl/dru_stream_table.sv:744: u_splitter.head_id_valid stuck at 1 in '...', in the logic of u_stream_table.busy

Mutants 7 and 108 hold a root gate open, and 11 and 13 are those described above.
Mutant 102 is a weakness of the bench: a write that joins the last run of the response tracking is not counted in that run, so the run retires at its first response and the later responses are charged to the runs after it, and a stream can read idle in STREAM_STATUS while writes of it are still open.
It needs a case in which one stream's run grows while another stream's run is outstanding, with the status read between their responses.
The testbench is locked for release 1.1, so the case was not added, and the survivor is listed here.

Release 1.4
-----------

The mutants check on the RTL of release 1.4's three repairs (commit 1011cd4, ``make ci-mutants`` in a clean checkout) caught 27 of 30 against a bar of 26 and 18 of 20 against a bar of 14.
The draw follows the text of each expression, so the aligner's and the stream table's new text moved some numbers.
The survivors are 11, 13 and 22 of the draw over all modules and 103 and 109 of the control draw::

   survivor 11 (all): rtl/dru_sched.sv:39: u_sched.pick_valid stuck at 0 in 'pick_valid & (pick_stream == i[STREAM_BITS-1:0])', in the logic of u_sched.candidate
   survivor 13 (all): rtl/dru_ckpt.sv:95: 'count_write_valid | fault_write_valid | count_read_valid' inverted, in the logic of u_ckpt.busy
   survivor 22 (all): rtl/dru_stream_table.sv:290: u_stream_table.abort_cmd[13] stuck at 0 in 'abort_cmd[i] | error_take[i]', in the logic of u_stream_table.kill_next
   survivor 103 (control): rtl/dru_wr_issue.sv:328: 'run_last == RUN_BITS'(i)' inverted, in the logic of u_wr_issue.run_count
   survivor 109 (control): rtl/dru_stream_table.sv:759: u_splitter.head_id_valid stuck at 1 in '...', in the logic of u_stream_table.busy

Mutant 103 is release 1.1's 102 and 109 its 108, at the lines where they now stand; release 1.1's survivor 7 is no longer drawn, since the aligner's busy term changed.
Mutant 22 is new: stream 13 takes no ``kill`` from an ABORT, so its unissued chunks are not dropped, which no run shows because no run aborts stream 13 while it has chunks in the chunk table.
The testbench is no longer locked, but release 1.4's change is limited to its three repairs, so the cases for 22 and 103 were not added, and the survivors are listed in ``signoff/pending`` (``mutant-survivors``).

Release 1.5
-----------

The RTL of release 1.5 changes read issue, the aligner, the splitter and the stream table, so the draw moved again.
On its RTL (commit 1f62360) the mutants check caught 24 of 30 against a bar of 26 and 19 of 20 against a bar of 14, in record run 9 and in a CI run of commit f8c839f alike, with these survivors::

   survivor 4 (all): rtl/dru_rd_issue.sv:111: bit 0 of a constant inverted in '13'(chunk.dst_pa[5:0]) + chunk.len - 13'd1', in the logic of u_rd_issue.chunk_dst_last_line
   survivor 9 (all): rtl/dru_xlat.sv:272: the value after 'fault_counts[i] <= 1'b0;' stuck at 1, in the logic of u_xlat.fault_counts
   survivor 12 (all): rtl/dru_sched.sv:39: u_sched.pick_valid stuck at 0 in 'pick_valid & (pick_stream == i[STREAM_BITS-1:0])', in the logic of u_sched.candidate
   survivor 14 (all): rtl/dru_ckpt.sv:95: 'count_write_valid | fault_write_valid | count_read_valid' inverted, in the logic of u_ckpt.busy
   survivor 22 (all): rtl/dru_stream_table.sv:298: u_stream_table.abort_cmd[13] stuck at 0 in 'abort_cmd[i] | error_take[i]', in the logic of u_stream_table.kill_next
   survivor 28 (all): rtl/dru_held.sv:385: 'merge_entry == ENTRY_BITS'(e)' stuck at 1 in 'merge_writes & (merge_entry == ENTRY_BITS'(e))', in the logic of u_held.entry_has_hi
   survivor 90 (control): rtl/dru_sched.sv:39: u_sched.candidate[9] stuck at 1

Mutants 4 and 9 change nothing that a run can see, by reading the RTL: 4 changes the line of a chunk's last destination byte only for a chunk that ends at a line's end, whose offset after it is 0, and read issue sets ``join`` only for a nonzero offset; 9 changes the reset value of a flag that every entry's allocation sets before a response can read it.
The check did not prove them equivalent, and they stay counted.
Mutant 12 (the scheduler may pick again the stream in its output register) and 14 (the checkpoint unit's busy flag, which only holds the control clock root open) are release 1.4's 11 and 13, and no run shows them; mutant 90 of the control draw, a scheduler candidate stuck at 1, is new and was not looked into.
Mutant 22 is release 1.4's 22.
Mutant 28 loses a held line's upper-half flag when another entry merges; the simulator of the project's own runs catches it in the ``ordering`` run's shared lines, and the sign-off bench's simulator does not, since that step draws its descriptors at random.

Two phases now end existing bench runs, after all their own steps, so that those steps and every recorded figure stay as they were (commit 54604e1):
the ``errors`` run aborts stream 13 at four points after its first read burst while the source translations of its later pages are held back, so that chunks wait in the chunk table, and checks that no page translated after the ABORT is read or written and that the stream ends IDLE with an empty queue;
the ``ordering`` run holds partial lines of all 16 streams, the even ones in the upper half of a line and the odd ones in the lower half, in two orders, continues or flushes them, and checks every byte.
With mutant 22 applied by hand the ``errors`` run fails (``source page 1 read at cycle 35386 after the ABORT at cycle 34943``, 32 mismatches), with mutant 28 the ``ordering`` run fails (91 mismatches), and both pass on the RTL; every other bench run and its figures are unchanged.
In ``make ci-mutants`` on commit 54604e1 the check caught 25 of 30 (mutant 22 caught by the ``errors`` run; 28 ran on ``errors``, which did not yet have the held-line phase), and on commit 8cb48e1, whose ``errors`` run ends with the held-line phase too, again 25 of 30: the check then ran mutant 28 on the ``registers`` run.
The run that the check's log names for a survivor is only the last one that it ran, which moved between ``registers``, ``resets`` and ``errors``; the reading that the check runs each mutant on one run of its own choice was wrong (below).
The bar of 26 of 30 is missed, with two of the five survivors equivalent by reading; this is why release 1.5 did not land (README, section Status).

Mutant 28 stands on one entry alone.
Synthesis unrolls the loop at ``rtl/dru_held.sv:385``, and the check sticks only the compare of entry 5 (stream 2's second entry), not every entry as the hand-made mutant above did.
With that hand-made mutant the sign-off bench's simulator fails the ``ordering`` and ``errors`` runs too (89 mismatches each).
The held-line phase catches an entry only when its line is held first in a round and read after another entry has written the other half, which in rounds 0 and 1 covers half of the entries, and entry 5 is not among them.
A copy of the RTL with a one-entry mutant chosen by a plusarg, built with the sign-off bench's simulator, passed the ``errors`` run with entry 5 and failed the ``ordering`` run for each of entries 0 to 31.

The ``ordering`` run now ends with two more rounds at new addresses, which use the entries that rounds 0 and 1 leave out (commit b54d503); earlier steps and figures are unchanged, and the run takes 21 us of simulated time against its 40 us watchdog.
The 12 sign-off bench runs took 9.16 s together in the sign-off bench's simulator, against 8.98 s before.
``signoff run signoff/dru.toml --only mutants -j 8`` on the RTL of f1e9637 with that testbench passed in 1,673 s: 26 of 30 caught against 26, 19 of 20 in control logic against 14, mutant 28 caught by the ``ordering`` run.
Survivors 4 and 9 are equivalent by reading.
Survivor 12 lets the scheduler pick again the stream in its output register when it is the only candidate, which changes only the order and timing of chunks between streams; the interface specification does not fix that order, so no check at the ports can judge it.
Survivor 14 inverts the checkpoint unit's busy flag for its three access terms, which mainly holds the control clock root open while idle, and no port shows it.
Control survivor 90 (``u_sched.candidate[9]`` stuck at 1) was not looked into.


The candidate queue then went to six and five slots, read through a multiplexer (commits eb91e1b and fe19d29).
``signoff run signoff/dru.toml --only mutants -j 4`` on the RTL of fe19d29 passed in 1,877 s with the same draw outcome, 26 of 30 and 19 of 20, and the same survivors 4, 9, 12, 14 and 90; record run 10 gives the figures of the release (``runs/record-10.rst``).

Survivors 90 and 14 change no port behaviour.
With 90, stream 9 is a candidate in every cycle, so the scheduler always holds a choice and its busy flag keeps the control root clock gate enabled.
With 14, the checkpoint unit reads busy while none of its three access terms is set, with the same effect.
Neither does more than hold the control root open at idle, which the sign-off bench cannot see, because it may not look inside the block.
The project's own check ``make bench-idle-gates`` runs ``+test=idle`` on the RTL, the synthesized netlist and the layout's netlist with a monitor bound into the testbench.
The monitor counts the edges that each root gate passes from eight core cycles after ``core_rst_n`` rises to the end of the run, and the status reads and commands at the control port.
The check fails when the read or write root passes an edge, or when the control root passes more than six edges per core register access; a status read keeps it open for four.
``make bench-idle-gates-case`` applies each mutant to the RTL by a sed of its line (``tests/cases/sched_candidate_stuck.sed``, ``tests/cases/ckpt_busy_inverted.sed``) and passes only when the check fails on the control root's bound.
The idle run makes 152 status reads (its 150 polls of STREAM_STATUS and two reads of CORE_STATUS) and no command, so the bound is 912 enabled cycles.
The figures are from ``make bench-idle-gates LAYOUT_STAGE=12_eco`` and ``make bench-idle-gates-case`` on commit ab3b464, whose RTL and layout are those of release 1.5.
The sign-off command's mutant check runs only the sign-off bench, so it still counts 90 and 14 as survivors.

.. list-table::
   :header-rows: 1

   * - Design
     - Core cycles
     - Read root
     - Write root
     - Control root
     - Bound
     - Check
   * - RTL
     - 6,422
     - 0
     - 0
     - 608
     - 912
     - pass
   * - synthesized netlist
     - 6,422
     - 0
     - 0
     - 608
     - 912
     - pass
   * - final layout's netlist (``12_eco``)
     - 6,422
     - 0
     - 0
     - 608
     - 912
     - pass
   * - RTL with mutant 90
     - 6,422
     - 0
     - 0
     - 6,422
     - 912
     - fail
   * - RTL with mutant 14
     - 6,422
     - 0
     - 0
     - 6,422
     - 912
     - fail

The sign-off bench still passes ``+test=idle`` with either mutant.
The sign-off mutants check runs only the sign-off bench, so it still counts both as survivors; it was not run again.
