Archivolt-DRU protocol models
=============================

Two Murphi models check the rules of the fault path and of the held-line pipeline at the smallest sizes at which requests collide.
The fault model (``model/murphi/fault.m``) is a model of messages: streams, the chunk table, translation responses, the page request output, firmware commands through the toggle handshake, and both resets.
A message that arrives in a state that does not expect it is an error.
The held-line model (``model/murphi/held.m``) runs the line router, the write candidate queue, the held-line unit and the write port cycle by cycle, with every table and only the stalls and bypasses that the specification states.
Both check ownership, data, order and deadlock.

``make model`` runs them with rumur (Debian package ``rumur``).
The generated verifier is compiled with ``-O2 -mcx16`` and runs on 4 threads, and its output goes to ``build/model/``, one log per run and ``summary.txt``.
Each model also runs in variants with one rule of the design turned off, and each variant must fail with the error named in ``model/murphi/run.sh``.
This shows that the checks can fail and gives the counterexample that makes each rule necessary.
A run that does not build, that finds an error it should not, that finds none when it should, or that takes more than 600 s fails.
Idle fields are undefined, so that states differ only in what matters.
``make model`` is not part of CI.

Results
-------

The last run took 7 minutes in all, compilation included.

.. csv-table::
   :header: "Run", "Settings", "States", "Time (s)", "Result"
   :delim: |

   ``fault`` | 2 streams, 2 chunk table entries (4 tags), 2 chunks a descriptor, 2 descriptors, 2 faults, 1 error, 2 commands taken at once | 20,982,298 | 173 | no error
   ``fault_crossing`` | 1 stream, commands through the handshake, 1 core reset and 1 fabric reset during commands | 10,311,224 | 59 | no error
   ``held`` | 2 streams, 2 lines of 2 bytes, queues of 2, 4 aligner lines, wait bound 1 | 3,209,950 | 46 | no error
   ``held_wide_lines`` | as ``held`` with 3 bytes to a line and 3 aligner lines | 1,181,050 | 27 | no error
   ``fault_dropped_chunk_fault_counts`` | rule 1 off | 793 | 0 | fails as expected
   ``fault_pause_before_drops`` | rule 2 off | 16,519 | 0 | fails as expected
   ``fault_error_keeps_chunks`` | rule 3 off | 45,433 | 0 | fails as expected
   ``fault_abort_before_drops`` | rule 4 off | 4,785 | 0 | fails as expected
   ``fault_abort_before_request`` | rule 5 off | 18,508 | 0 | fails as expected
   ``fault_core_end_cleared`` | rule 6 off | 11,148 | 0 | fails as expected
   ``fault_fabric_end_cleared`` | rule 7 off | 159 | 0 | fails as expected
   ``fault_short_reset`` | rule 8 off | 341 | 0 | fails as expected
   ``held_no_age_rule`` | rule 9 off | 302,448 | 2 | fails as expected
   ``held_age_counts_issuing_line`` | rule 10 off | 124,978 | 1 | fails as expected
   ``held_flush_partial_only`` | rule 11 off | 170,926 | 1 | fails as expected
   ``held_no_priority_match`` | rule 12 off | 24,098 | 0 | fails as expected

The counts of a variant vary from run to run, because the threads find a counterexample in different orders.

Fault model
-----------

A stream opens with a descriptor of two chunks and goes through the states of the specification (IDLE, RUN, STOPPING, PAUSED, ERROR, ABORTING).
The splitter forms a stream's chunks in byte order into the chunk table, at most two per stream, and each chunk sends a source and a destination request, whose two tags are the entry's two sides.
Responses come back in any order, each with or without a fault.
A chunk issues when it is its stream's oldest chunk in the table and both sides are translated, and it is dropped when it is its stream's oldest and starts at or after the stop byte, or its stream is in ERROR or ABORTING.
An issued chunk passes the aligner, where a read error can arrive, and its writes and held lines complete, where a write error can arrive.
The page request output takes the fault queue and the pending errors in turn, and firmware takes a request whenever it likes, which stands for ``prq_ready``.
Firmware writes RESUME, FLUSH and ABORT for either stream at any time.

The model checks the following.

* No chunk at or after the stop byte issues, every chunk issues once and in byte order, and a descriptor ends only when all its chunks have issued.
* At the pause the checkpoint equals the stop byte and matches the chunks written, and a paused or idle stream has nothing in flight.
* A fault from an earlier descriptor never sets the stop byte, and a chunk of an earlier descriptor never issues.
* An error page request never reaches firmware after its descriptor has ended, and no error is passed by two faults at the output.
* Every command that firmware writes is taken once or ends with an ERROR response, and none is taken that firmware did not write.
* Deadlock: from every state the unit reaches a settled state, in which every stream is IDLE, ERROR or PAUSED without a pending resume, the chunk table is empty and no page request or command waits, without any action of firmware.
  A state from which no rule leads to another state is an error unless it is settled.

Covers in the file confirm that the runs reach a fault ahead with an earlier chunk still to issue, faults on both sides of one chunk, a RESUME waiting for the pause, a late response for a dropped chunk, an error waiting behind a fault, a fault request that outlives its descriptor, and each reset during a command.

Left out
~~~~~~~~

* Bytes and pages. A chunk stands for its byte range, and its two translations stand for its source and destination pages.
  Two chunks a descriptor give a fault ahead and a fault behind, and the two sides of a chunk give both orders of a source and a destination fault.
* Queued descriptors. A stream has one descriptor at a time and two descriptors open in the whole run, so a stream can reopen after an abort or the two streams can run together.
  Descriptors accepted during ABORTING are not modelled.
* Counts in flight. Reading and writing are one state each, and each completion may or may not be the last, which covers every count.
  A write error is taken only once the stream's chunks have passed the aligner.
  Held lines are part of the writes.
* Budgets. Two faults, one error and two commands in the main run.
  Without the crossing, firmware writes only commands that act when written, since a command that is dropped changes nothing.
* The chunk table order between streams. Each stream's chunks keep their order, and chunks of different streams pass each other, which includes every order that one table across streams allows.
* Timing. The five-cycle fault path, the synchronizer latencies and the minimum reset lengths are orders of events, not cycles.
  Each synchronizer is one sampling register, and only one reset is asserted at a time.
  The design's guard on the crossings, extra stages after the receiving synchronizers that hold under a clock condition, is therefore outside the model, which checks the crossings with rules 6 and 7 instead.
* Following chunks. The design's splitter forms a stream's next chunk at once after a chunk that ends at a page end inside a line of the other side, and that chunk can be the stream's third in the chunk table.
  The model's descriptors have two chunks and its table holds at most two of a stream, so a stream's third chunk is not modelled.
* ABORT clears the pending-error bit at once in the model, which drops an error request not yet loaded into the output register, while the design sends that request and stays ABORTING until it has been transferred.
* ENABLE, DISABLE, status reads and the checkpoint macros.

Held-line model
---------------

Each firing of the cycle rule is one core clock cycle.
The aligner emits at most one destination line a cycle.
A chunk covers one line or runs on into the next, and the line after the last address is the first, so that each line can be a chunk's first, middle or last line.
A stream's next chunk starts at its next byte while its descriptor continues or has ``chain``, and anywhere otherwise.
Full lines go to the write candidate queue, and partial lines and the last line of a descriptor go to the held input queue, both stopped by their full flags as registered at the start of the cycle.
A line entering the held input queue counts the older lines at its address in the candidate queue, waits until they have issued, and is left out of their match.
The held unit does one action a cycle, in this order: it moves the merge register into the stream's tail entry or into the priority queue, or writes out an entry that must go first, or takes the head of its input queue into the merge register, merging it with the stream's tail when it continues it.
An entry must go first when the candidate at the head of the write queue matches it, when firmware flushes its stream, when the input queue head is at its address and does not continue it, when the input queue head is its stream's first line at another address, or when the head ends its stream's descriptor without ``chain``.
The candidate is compared with the tail entries, the input queue, the merge register and both priority lines, and stalls on a match.
The write port takes the priority queue when the candidate stalls or no candidate waits, and after the oldest priority line has waited the bound, and otherwise the candidate.
AXI4 write ready is chosen freely each cycle.

Each byte carries the aligner sequence number of the line that wrote it.
The model checks that memory never receives older data over newer, that once the pipeline is empty every byte holds the latest write in aligner order (so no line is lost), that at most one entry holds a line, that no candidate passes the oldest priority line more often than the bound, and that no state is stuck unless the pipeline is empty.
Covers confirm the four cases of the review: a partial line held back behind an older full line while the write channel is not ready, a candidate waiting on a merged line in the priority queue, another stream's line and a full descriptor end entering at a held tail's address, and the priority queue overtaken up to the bound.

Left out
~~~~~~~~

* Sizes. Two addresses and two bytes to a line stand for 64 bytes, queues hold two lines, and the run ends after four aligner lines.
  The wait bound is 1 cycle for the 16 of the design.
  A merge can stay incomplete only with more than two bytes to a line, so ``held_wide_lines`` runs three bytes to a line with three aligner lines, and there the candidate never meets a merged line.
* The head entry. A merge stays in the merge register until it is written out or written back, so each stream has one held entry in the model, its tail.
* Macro timing. The read and write cycles of a merge are one action, and the merge register leaves before the next line enters.
* The AW and W registers in the age count. A line already in them is written before anything that the port loads later, so the count covers the candidate queue alone.
* Write responses, completion counts, ABORT (which acts here as a flush), the starvation of the aligner by full flags, and the almost-full threshold, which is taken as full.
* A first line that no tail holds is written at once in the model, even when it is also its chunk's last line and the descriptor continues, where the design holds it as the tail.

Rules the models found
----------------------

Rules 1 to 8 come from the fault model and 9 to 12 from the held-line model.
Each rule but 6 and 7 is in the design, every rule is in the passing runs, and its variant run gives the counterexample below.
The bench cases use 4 KB pages and 64-byte lines, and the test names are those of the testbench plan.

.. csv-table::
   :header: "Rule", "The specification must say", "Status"
   :widths: 4, 60, 16
   :delim: |

   1 | A translation response for a chunk that has been dropped changes nothing and raises no page request once its stream has paused, failed or been aborted. Before the pause it can only equal the stop byte, and it may then count as a fault at that byte. | new
   2 | A stream in STOPPING pauses only when the chunk table holds none of its chunks. Its chunks at or after the stop byte must have been dropped first. | changes the pause condition
   3 | A stream in ERROR has its chunks dropped without firmware acting. | confirms the plan
   4 | ABORTING ends only when the chunk table holds no undropped chunk of the stream. | new
   5 | ABORTING ends only when no page request of the stream waits in the output register. | new
   6 | The core end of each handshake keeps its value while the core domain is in reset and is cleared when the core reset ends. The fabric end is cleared by the fabric's copy of the core reset. | not in the design, whose guard the model does not cover
   7 | The fabric end keeps its value while the fabric domain is in reset and is cleared when the fabric reset ends. The core end is cleared by the core's copy of the fabric reset. | not in the design, whose guard the model does not cover
   8 | Each reset lasts until the other domain's copy of it has asserted. | confirms the minimum length
   9 | A partial line entering the held input queue waits for the older full lines at its address and is left out of their match. | confirms the plan
   10 | The age count of a line entering the held input queue counts each older line once, including the line that leaves the candidate queue in the same cycle. | new
   11 | Any line that enters the held unit, a full line that ends a descriptor included, first writes out another entry that holds its address. | new wording
   12 | The match covers both priority lines. | confirms the plan

Rule 1. Dropped chunk
~~~~~~~~~~~~~~~~~~~~~

Counterexample: a stream forms chunk 0, whose source response faults, so the stop byte is 0 and the chunk is dropped.
The stream pauses at byte 0, since no chunk before the stop byte is left.
Then the destination response of the dropped chunk faults.
Under a rule that ignores only faults of streams in ERROR or ABORTING and faults beyond the stop byte, this fault is at the stop byte of a PAUSED stream, so it sends the stream back to STOPPING and raises a second page request.
If RESUME has taken effect first and chunk 0 has issued again, the fault sets a stop byte below a chunk already issued.

Bench case for ``+test=faults``: stream 0 with one descriptor, source 0x10_0000_0800, destination 0x20_0000_0000, 4096 bytes, so chunk 0 is bytes 0 to 2047 and chunk 1 bytes 2048 to 4095.
The translation model answers chunk 0's source request with a fault at once and holds its destination response.
When STREAM_STATUS reads PAUSED, it answers the held response with a fault.
Expected: one page request, for the source page at offset 0, and the stream stays PAUSED with CKPT_COUNT 0.
Firmware then writes RESUME and the descriptor completes with the right data.
A second run holds the destination response until chunk 0 has issued again after RESUME, and expects no stop byte and no page request.

Rule 2. Pause before the later chunks are dropped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counterexample: a stream has chunks 0 and 1 in the table, chunk 0's source faults and chunk 1 is translated.
Chunk 0 is dropped, and the stream pauses while chunk 1 is still in the table, since no chunk before the stop byte is left.
RESUME takes effect and clears the stop byte, so chunk 1 issues before chunk 0 is formed again, and it is formed and issued a second time later.
With one chunk table in age order across streams, chunk 0 itself can still be in the table at the pause, and after RESUME its faulted side never completes, so it blocks every stream.

Bench case for ``+test=faults``: stream 0 as in rule 1, with chunk 0's source faulting and chunk 1 translated at once.
Stream 1 forms a chunk first, and the translation model holds that chunk's responses for 200 cycles, so that it stays the oldest entry.
Firmware writes RESUME to stream 0 as soon as its STREAM_STATUS reads PAUSED.
Expected: stream 0 writes no line at 0x20_0000_0800 or above before its lines below it, each of its destination lines is written once, and both streams complete.

Rule 3. Errors drop chunks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Counterexample: stream 0 takes a write error on its chunk 0 while its chunk 1 is translated in the table.
If ERROR kept the chunk until ABORT, its entry would stay taken for as long as firmware does not act, and with enough streams in ERROR no other stream could form a chunk.
With firmware idle the unit never settles.

Bench case for ``+test=faults``: streams 0 to 7 each run a 16 KB descriptor and each takes an R error (``axi_rresp`` SLVERR) on its first beat, after its next chunk has been translated.
Firmware sends no command.
Expected: stream 8, enabled afterwards, completes its descriptor.

Rule 4. Abort before the chunks are dropped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counterexample: stream 1 forms chunk 0 and ABORT is taken while its translations are outstanding.
The stream reaches IDLE before the chunk is dropped and opens a new descriptor, and the late fault of the old chunk sets the stop byte of the new descriptor.
Had the responses been translations, the old chunk would have issued for the new descriptor with the old physical addresses.

Bench case for ``+test=faults``: stream 0 takes descriptor A (destination 0x30_0000_0000, 4096 bytes), stream 1's oldest chunk is held as in rule 2, and the translation model holds A's responses.
Firmware writes ABORT to stream 0, waits for IDLE, sends descriptor B (destination 0x40_0000_0000, 4096 bytes) and writes ENABLE.
Then A's source response returns with a fault and its destination response without one.
Expected: no write at 0x30_0000_0000 to 0x30_0000_0FFF, no page request for A's chunk, and B completes without a stop byte.

Rule 5. Abort before the error request has left
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counterexample: stream 1 takes a write error, its error page request is loaded into the output register while ``prq_ready`` is low, and firmware writes ABORT.
The stream reaches IDLE, and only then does firmware take the error request, which it would charge to whatever the stream runs next.

Bench case for ``+test=prq_backpressure``: ``prq_ready`` is held low, a write of stream 0 gets ``axi_bresp`` SLVERR, and firmware writes ABORT once STREAM_STATUS reads ERROR.
Expected: STREAM_STATUS reads ABORTING until ``prq_ready`` rises and the error request is transferred, and no page request of stream 0 is transferred after it has read IDLE.

Rule 6. Core end cleared as the core reset asserts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counterexample: firmware writes RESUME, the core takes it and the fabric's synchronizer samples the acknowledge.
``core_rst_n`` asserts and clears the core end, and the transfer completes with the acknowledge already sampled.
Firmware writes a second command before the fabric's copy of the core reset has asserted, which flips the fabric toggle back to the value that the cleared core end now shows.
The fabric samples that value and completes the second transfer with OKAY, although the core, in reset, never took it.
An end that holds its value through its own domain's reset, and is cleared by the other domain's copy of that reset, closes this window whatever the clock ratio.

The design does not follow this rule.
It clears each end at either reset, and the fabric takes the acknowledge two stages after its synchronizer and tests the core reset ahead of it in its wait state, so that its copy of the core reset acts before the cleared acknowledge can complete a transfer.
That guard holds under the clock condition in Archivolt-DRU specification, Resets, and the fault model, whose synchronizers are one sampling register each, does not cover it.

Bench case for ``+test=resets``: a CMD write, and a second CMD write started in the first fabric cycle after the first completes.
``core_rst_n`` is asserted for its minimum length at each core cycle from the first write's address phase to 10 fabric cycles after it completes, in ``func`` and with both clocks at 10 ns.
Expected: a CMD write that has not been taken before the core reset ends with ERROR.

Rule 7. Fabric end cleared as the fabric reset asserts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counterexample: firmware writes RESUME and the core takes it.
``fabric_rst_n`` asserts and clears the fabric toggle, and the core samples the change before its copy of the fabric reset has asserted, so it takes a second command that firmware never wrote, a replay of the last command word or a cleared word.

The design does not follow this rule either.
It clears each end at either reset, and the core takes the request one stage after its synchronizer, so that its copy of the fabric reset acts before the cleared toggle can be taken.
That guard holds under the same clock condition, and the fault model does not cover it.

Bench case for ``+test=resets``: stream 0 paused at a page that stays unmapped.
Firmware writes RESUME, and ``fabric_rst_n`` is asserted for its minimum length at each fabric cycle from the write's address phase to 10 cycles after it completes, with both clocks at 10 ns.
The stream faults again at once.
Expected: the stream pauses again and stays PAUSED until firmware writes RESUME once more.

Rule 8. Reset shorter than the other domain's copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counterexample: ``fabric_rst_n`` asserts and ends before the core's copy of it asserts, so the fabric end is cleared while the core end still holds the last acknowledge, and the core takes a command that firmware never wrote.
The minimum lengths in the specification cover the other domain's copy, and the reset runs of the testbench hold each reset exactly that long.

Rule 9. Age of a partial line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counterexample: stream 0 writes byte 0 of line X, which the held unit writes at once through the priority queue.
Stream 1 writes all of X, which waits in the candidate queue on that priority line.
Stream 0 then writes byte 1 of X, which without the age rule is compared like any held line, goes through the priority queue and is written before stream 1's full line, so byte 1 ends with stream 1's older data.

Bench case for ``+test=ordering`` (review case a): stream 5, ``axi_wready`` low from before its first line until the second descriptor's line is in the held input queue.
Descriptor 1 has destination 0x7_0000 and 72 bytes, so line 0x7_0000 is full and goes to the candidate queue, and 8 bytes at 0x7_0040 end the descriptor.
Descriptor 2 has destination 0x7_0008 and 8 bytes.
Expected: 0x7_0008 to 0x7_000F hold descriptor 2's data, written after descriptor 1's full line.
The same case with the full line from stream 6 and the two partial lines from stream 5 is the model's trace.

Rule 10. Line issuing in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counterexample: stream 1's full line at X leaves the candidate queue in the cycle in which stream 0's partial line at X enters the held input queue.
If the age count takes the candidate queue as it was at the start of that cycle, the partial line waits for a line that has already issued and will never decrement its count, and the held input queue stops for good.
A line that moves from the candidate queue to the AW and W registers in that cycle must be counted in exactly one of them.

Bench case for ``+test=ordering``: write ready high throughout.
Stream 1 has destination 0x6_0000 and 72 bytes, so its full line 0x6_0000 goes to the candidate queue.
Stream 0 has destination 0x6_0008 and 8 bytes, and is placed so that its line reaches the held input queue 0, 1, 2, 3 and 4 cycles after stream 1's full line entered the candidate queue, one run each.
Expected: no run stops, and 0x6_0008 to 0x6_000F hold stream 0's data.

Rule 11. Full descriptor end at a held address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counterexample: stream 0 ends a descriptor with ``chain`` and keeps the first half of line X as its tail.
Stream 1 then writes all of X in a descriptor of one line, which ends the descriptor and so enters the held unit although it is full.
A rule that makes only partial lines write out the entry at their address lets stream 1's line pass, and when stream 0's tail is written out later, the first half of X ends with stream 0's older data.

Bench case for ``+test=ordering``: stream 0 takes a descriptor with ``chain``, destination 0x5_0FC0 and 96 bytes, so bytes 0 to 31 of line 0x5_1000 are held.
Stream 1 then takes a descriptor without ``chain``, destination 0x5_1000 and 64 bytes, after stream 0's last chunk has issued.
Firmware then writes FLUSH to stream 0.
Expected: 0x5_1000 to 0x5_103F hold stream 1's data.

Rule 12. Priority lines in the match
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counterexample: stream 0 ends a descriptor with byte 0 of X, which goes to the priority queue, and its next descriptor writes all of X through the candidate queue.
If the match left out the priority queue, the full line would be written first and then overwritten by the older byte.

Bench case for ``+test=ordering`` (review case b): stream 0 takes a descriptor with ``chain``, destination 0x9_0FE0 and 64 bytes, which writes bytes 32 to 63 of 0x9_0FC0 at once and holds bytes 0 to 31 of 0x9_1000, and then one with destination 0x9_1020 and 32 bytes, whose first line completes 0x9_1000 by a merge.
Stream 1 then takes a descriptor with destination 0x9_1000 and 72 bytes, and ``axi_wready`` stays low until its full line waits in the candidate queue.
Expected: 0x9_1000 to 0x9_103F hold stream 1's data.
A second run with stream 0's descriptors alone, destination 0x8_0000 with 8 bytes and then 0x8_0000 with 72 bytes, expects the second descriptor's data in 0x8_0000 to 0x8_0007.

Further bench cases
~~~~~~~~~~~~~~~~~~~

The passing runs also cover two review cases that need their own tests.

* Two streams on one line (review case c), ``+test=ordering``: streams 0 and 1 alternately take 8-byte descriptors with ``chain`` into line 0xA_0000, back to back, with FLUSH of either stream between some of them.
  Expected: each byte holds the data of the last descriptor that wrote it.
* Wait bound of the priority queue (review case d), ``+test=ordering``: stream 1 writes aligned 4 KB descriptors at line rate while stream 0 takes 8-byte descriptors that are written at once.
  Expected: in AW order, no more than 16 lines of the candidate queue pass a priority line after it has entered the priority queue.

Decisions the models settle
---------------------------

These follow the plan where it speaks, and the models were written to them, except where their Left out lists say otherwise.

* A fault raises a page request only when it sets or equals the stop byte of a chunk still in the table.
  A fault beyond the stop byte, of a stream in IDLE, PAUSED, ERROR or ABORTING, or of a dropped chunk whose stream has left RUN and STOPPING changes nothing.
* The first error of a stream is reported, and errors in ERROR or ABORTING are ignored.
  A RESUME is pending while the stream has a stop byte and has not paused, takes effect at the pause, stays pending in ERROR until ABORT clears it, and is dropped otherwise.
  ABORT clears the stop byte and the pending resume at once.
  An error page request already raised is still sent, and the stream stays ABORTING until it has been transferred.
* A fault page request can reach firmware after its descriptor has ended, when firmware resumed the stream for another fault before taking it.
  Its ``desc_id`` identifies it, and a RESUME written for it is dropped unless the stream has a stop byte again.
* The head entry holds a merge in progress.
  A merge that leaves the line incomplete and ends its chunk while the descriptor continues becomes the stream's tail.
* A first line that no tail of its stream holds is written at once, unless it is also its chunk's last line and the descriptor continues or has ``chain``, in which case it is held as the stream's tail and merged with the next chunk.
* A flush command lasts until the stream holds no line, and a line that is written out first blocks the head of the held input queue until it has gone.
