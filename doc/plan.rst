Archivolt-DRU specification
===========================

Archivolt-DRU is the DMA restart unit of a shared-virtual-memory storage and network accelerator.
It takes descriptors for up to 32 streams, cuts each transfer at 4 KB page boundaries, translates every page through the shared translation cache, moves the data from an AXI4 read channel through a byte aligner to an AXI4 write channel at one 64-byte line per core cycle, and pauses a stream on a translation fault until firmware has serviced it.
The block is flat, with top module ``dru``.
What is seen at the ports and registers is specified in Archivolt-DRU interface, and this document does not repeat it.

Data path
---------

A descriptor is stored in the descriptor cache in the queue of its stream.
The scheduler picks a stream that has work, and the page splitter cuts the stream's head descriptor into chunks that each lie inside one source page and one destination page.
Each chunk gets a source and a destination translation.
Read issue turns a translated chunk into AR bursts of up to 16 beats, each issued once staging space for all its beats is reserved.
R beats are paired, written into the staging macros on even cycles and read back on odd cycles.
The aligner rotates each source line by the chunk's relative byte offset and joins it with the bytes carried from the previous line.
Full destination lines go to the write issue's candidate queue.
Partial lines go to the held-line unit, which merges the partial last line of one chunk with the partial first line of the next, unless the aligner has joined the two already.
Every line leaves as a single-beat AXI4 write with strobes.
At line rate one line moves per cycle, and an unchained misaligned 4 KB page normally takes at most 65 R beats and 65 aligner cycles, against the specification's limit of 66 cycles (Sizes and margins).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Role
   * - descriptor intake
     - ``dru_desc_in``
     - two-entry skid buffer on the link, two 128-bit rows per descriptor into the descriptor cache
   * - stream table
     - ``dru_stream_table``
     - per-stream state, queue pointers, issue offset, stop byte, error bits, commands, status reads
   * - scheduler
     - ``dru_sched``
     - round-robin choice among enabled streams that have work and may form a chunk
   * - page splitter
     - ``dru_splitter``
     - forms chunks bounded by the source page end, the destination page end and the descriptor end
   * - translation port
     - ``dru_xlat``
     - request register, chunk table of eight entries whose index and side form the tag, response skid buffer
   * - fault handler
     - ``dru_fault``
     - fault register, stop byte update, fault queue of one entry per tag, pending errors, page request output
   * - checkpoint store
     - ``dru_ckpt``
     - ``u_ckpt_count``, ``u_ckpt_dptr``, ``u_ckpt_poff``
   * - read issue
     - ``dru_rd_issue``
     - AR bursts, staging credit, chunk queue to the aligner
   * - read staging
     - ``dru_stage``
     - R capture, two-line gather, ``u_stage_0`` to ``u_stage_3``, two-line output and serializer
   * - aligner
     - ``dru_align``
     - byte rotation in two stages, join with the carried bytes, byte masks, line router
   * - held lines
     - ``dru_held``
     - input queue, 64 held partial lines, read-merge-write, address array, priority queue
   * - write issue
     - ``dru_wr_issue``
     - candidate queue, address match and stall, AW and W registers, run-length B tracking, per-stream write counts
   * - control registers
     - ``dru_csr``
     - AHB-Lite slave, registers, command and status crossings

Wrappers: ``dru_clock_gate`` (ICG cell), ``dru_sync`` (two-flop synchronizer), ``dru_reset_sync`` (reset synchronizer), ``dru_sram_sp`` and ``dru_sram_2p`` (the macros).

Connections between units
-------------------------

The types are in ``dru_pkg``.

Chunks (splitter to read issue)
  ``chunk_valid``, ``chunk_ready``, ``chunk`` of type ``chunk_t``: stream, source and destination physical byte addresses, length of 1 to 4096 bytes, ``desc_first``, ``desc_last`` and ``chain``.
  A chunk never crosses a 4 KB boundary of its source or destination.
  Chunks are issued in the order in which they were formed.

Chunk done (aligner to stream table)
  ``done_valid``, ``done_stream``: one pulse when the line that ends a chunk leaves the aligner, which is the chunk's last destination line, or the joined line of the next chunk (Aligner); ``done_two`` is set with it when that line ends two chunks.

Lines (aligner to held lines and write issue)
  ``line`` of type ``line_t``: stream, destination line address, 512 data bits, 64 mask bits, ``first`` and ``last`` (of its chunk), and the ``desc_last`` and ``chain`` of its chunk.
  A line whose mask is full goes to the write issue's candidate queue (``full_valid``), unless it ends a descriptor.
  A partial line, or a full line that ends a descriptor, goes to the held unit's input queue (``part_valid``).
  Both queues give a registered almost-full flag (``full_afull``, ``part_afull``), asserted while fewer than two entries are free, and the aligner stops its output stage while either is set.
  A partial line carries its age.
  On entry to the held input queue it records which lines of the candidate queue and the AW and W registers are older and fall on its address, waits until those have issued, and is left out of their match.

Ordering match (write issue and held lines)
  The write issue presents the line address at the head of its candidate queue (``match_valid``, ``match_addr``).
  The held unit answers in the same cycle with ``match_hit``, the OR over its held entries, its input queue (lines not marked younger), its merge register and its priority queue.
  On a hit the candidate stalls and the held unit writes the matching lines through its priority queue.
  The priority queue offers lines (``prio_valid``, ``prio_ready``, address, data, strobes, stream).
  The write issue takes them when the candidate queue is empty, when the candidate is stalled by a match, or when the line at the head of the priority queue has waited there 16 cycles.

Flush (stream table to held lines)
  ``flush_valid``, ``flush_ready``, ``flush_stream``: write every held line of the stream with its strobes.

Busy and errors (to the stream table)
  ``wr_busy[NUM_STREAMS-1:0]``: the stream has a held line, a line in the held unit's queues or merge register, a line in the candidate queue or AW and W registers, or a write without its B response.
  ``rd_err_valid``, ``rd_err_stream``: a line built from an R beat with an error response left the aligner.
  ``wr_err_valid``, ``wr_err_stream``: a B response with an error, with the stream taken from the run-length queue.

Commands and status (control registers to stream table, core side of the crossing)
  ``cmd_valid``, ``cmd_ready``, ``cmd_op[2:0]``, ``cmd_stream[4:0]``.
  ``stat_valid``, ``stat_addr[7:0]``, ``stat_stream[4:0]``, answered within eight cycles by ``stat_rsp_valid`` and ``stat_rsp_data[31:0]``.

Unit behaviour
--------------

Descriptor intake
~~~~~~~~~~~~~~~~~

``desc_ready`` is high while the skid buffer has a free entry.
The descriptor at the head of the buffer is decoded in the cycle after it arrives.
A stream number of ``NUM_STREAMS`` or more drops it and sets ``bad_desc``.
A descriptor of length zero is queued like any other, and the splitter completes it without forming a chunk when it reaches the head.
Otherwise, once its stream has a free queue slot, its two rows are written into ``u_desc_cache`` at row {stream, slot, row} in two cycles, and the stream's tail pointer advances with the second.
While the head names a stream that holds four descriptors it waits there, the second entry fills and ``desc_ready`` falls.
The block therefore takes the descriptor for a full stream and at most one more before the link stops.
The cache has one port.
When the splitter and the intake need it in the same cycle, the one that was not served last time wins, so intake takes at most one descriptor every two cycles under load.

Stream table and scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream keeps its state, an enabled bit, queue head, tail and count, the issue offset (the byte of the head descriptor at which the next chunk starts), the stop byte with its valid bit, the error kind with a pending-error bit, a resume-pending bit and the count of its chunks that have issued and are not yet done.
The registers of each stream are one clock-gated group.

.. csv-table::
   :header: "State", "Meaning", "Next state"
   :delim: |

   IDLE | disabled, no stop byte, no error, the state after reset and after an ABORT | RUN on ENABLE
   RUN | the scheduler picks the stream only while it is enabled, without stop byte or error | STOPPING once a fault has set the stop byte and every chunk before that byte has passed the aligner, ERROR on an error
   STOPPING | stop byte set, chunks before it done, held lines and writes draining | PAUSED when the pause conditions hold, ERROR on an error
   PAUSED | stopped at its stop byte with ``u_ckpt_count`` written | RUN when a RESUME takes effect, ERROR on an error
   ERROR | an error was recorded and its page request raised | ABORTING on ABORT
   ABORTING | ABORT taken, issued chunks and writes draining | IDLE when drained, or RUN if it is enabled then

ABORT moves any state to ABORTING.
ENABLE and DISABLE change only the enabled bit, except that ENABLE moves an IDLE stream to RUN.
DISABLE stops the scheduler from picking the stream and the splitter from forming a following chunk for it, and chunks already formed go on.

Every cycle the scheduler looks at the streams in round-robin order from the one after its last choice.
It picks the first stream that is enabled and in RUN without a stop byte, has bytes of its head descriptor not yet formed into chunks, and has fewer than two chunks in the chunk table.
Translation therefore runs at most one chunk ahead, or two where the splitter forms a following chunk.
The choice is registered, and a new choice is made only when the splitter has started the previous one, at most every second cycle.

Page splitter and translation port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The splitter reads the chosen stream's head descriptor as two rows in consecutive cycles.
A chunk starts at the descriptor's source and destination addresses plus the issue offset.
Its length is the least of the bytes left in the descriptor, the bytes to the end of the source page and the bytes to the end of the destination page.
``desc_first`` is set when the issue offset is zero, ``desc_last`` when the chunk ends the descriptor, and ``chain`` is copied from it.
The splitter takes a free chunk table entry, sends the source request and then the destination request (``xlat_req_write`` 1) in consecutive cycles, and advances the issue offset.
After a ``desc_last`` chunk the stream forms no chunk until that chunk issues, because its slot is freed then and only the head descriptor is translated.

A chunk that ends at a page end of one side inside a line of the other side, and does not end its descriptor, is followed at once.
In the cycle after the allocation the splitter goes on to the stream's next chunk, without a new choice by the scheduler, so that the two chunks are next to each other in the chunk table and reach read issue and the aligner one after the other.
This following chunk is formed while the stream is enabled and in RUN without a stop byte and has at most two chunks in the table, the one just allocated included, so it can be the stream's third, and it can itself be followed on the same terms.
Otherwise the splitter returns to the scheduler's choices, and the stream's next chunk is formed later like any other.

The request register holds one request until ``xlat_req_ready``.
Bits 3:1 of a tag are the chunk table entry and bit 0 is the side (1 for the destination).
An entry keeps the chunk, its stream, the two virtual page numbers, the head descriptor's ``desc_id`` and the chunk's byte offset in the descriptor.
Responses enter a two-entry skid buffer, and ``xlat_rsp_ready`` is high while it has a free entry.
A response without a fault writes its physical page number into its entry's side.
The oldest entry is offered on the chunk interface once both its sides are translated, with the physical addresses formed from the page numbers and the page offsets.
An oldest entry whose chunk starts at or beyond its stream's stop byte, or whose stream is in ERROR or ABORTING, is dropped instead of issued, without waiting for its responses.
The chunk table learns of an error or an ABORT from the registered ``kill``, so a chunk passed on to read issue in the cycle in which the stream table takes it, or in the next, is still issued and completes, and its pop no longer advances the stream's queue, which the ABORT has already emptied.
A fault that arrives after its entry has been dropped still counts while the stream stays in RUN or STOPPING, where it can only equal the stop byte, so a fault on the chunk's other page that arrives before the pause is reported with the first.
Once the stream has left RUN and STOPPING such a response only marks its tag as returned, because after a pause, ABORT or error a new chunk can start at that byte.
An entry is freed once its chunk has issued or been dropped and neither of its tags is waiting for a response or holds a fault queue entry.
The stream table counts a stream's chunks in the table only until they are issued or dropped, so an entry whose chunk was dropped may still wait for the response of its other page while its stream pauses, as Archivolt-DRU interface describes under Faults.

Read issue and read staging
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read issue takes one chunk at a time and reads the source lines that the chunk touches.
A chunk of the same stream and descriptor as the chunk taken just before it, which starts inside the source line where that chunk ended, does not read that line again, because the aligner still carries its bytes.
A chunk that lies wholly in that line reads nothing.
Read issue cuts the lines to read into bursts of 16 from the first of them, and the last burst takes the 1 to 16 lines that remain.
No burst crosses 4 KB, because no chunk crosses a source page.
A burst is loaded into the AR register only when the free staging credit covers all its beats, and the credit is taken at that moment.
One AR is issued per cycle at most, and the AR register holds until ``axi_arready``.
Each chunk also enters the 16-entry chunk queue to the aligner with its rotation, its first and last destination bytes, its source line count and two bits: ``cont``, set when its first source line is not read again, and ``join``, set when it is taken just after a chunk of the same stream and descriptor and starts inside the destination line where that chunk ended.
Read issue takes no new chunk while that queue is full.

Staging captures every R beat in a register at the port, with ``axi_rready`` high whenever the core is out of reset.
Consecutive beats form a pair, also across burst boundaries, and a beat with no partner for one cycle is stored alone.
A pair is written into one entry of the four macros on the next even cycle (line 0 in ``u_stage_0`` and ``u_stage_1``, line 1 in ``u_stage_2`` and ``u_stage_3``).
On odd cycles the oldest stored entry is read if the output has room.
The output has three line registers and gives the aligner one line per cycle, so a one-cycle stall downstream never costs a read slot.
Reading an entry returns its credit.
Cycle parity comes from a free-running bit that is cleared by reset.

Aligner
~~~~~~~

The aligner takes at most one source line and gives at most one destination line per cycle.
Its first stage rotates the source line in steps of 8 bytes by the chunk's rotation (destination offset minus source offset, modulo 64), and its second stage rotates by 0 to 7 bytes.
The third stage joins the rotated bytes with those carried from the previous source line of the chunk, forms the byte mask from the chunk's first and last destination bytes, and routes the line.
A chunk's first source line can fill no destination line on its own, and its last destination line can need no new source line, so the two stages sometimes take a line without giving one and the reverse.
Lines that wait for the output register are kept in two registers, a pending line whose data is the carried line and an older held line with data of its own, and they leave oldest first.
A source line is taken in every cycle in which its lines fit there, and a pending line moves to the held line before a new carry overwrites its data.
While ``full_afull`` or ``part_afull`` is set the output stage holds, and the hold reaches back to the staging output.
A chunk with ``cont`` starts at its second source line, because the carried line already holds the bytes of its first, left there by the last source line of the chunk before.
A chunk with ``cont`` that lies wholly in that line takes one step without a source line, in which the input stage, which still holds the carried line, is loaded again with the chunk's line events.

A chunk that ends at a source page end inside a destination line normally does not send that line in two parts.
Where the next chunk in the chunk queue has ``join`` and is already there when the chunk's last source line is taken, the partial last line is not sent, provided it starts at the line's first byte and the joined line would not be the last line of a descriptor, which goes to the held unit.
The next chunk's first source line is joined with the carried bytes instead, and its first destination line leaves whole, as a full line to the candidate queue, which also ends the chunk before.
If that line is the next chunk's only line, it ends both chunks, and ``done_two`` goes with its ``done_valid``.
In every other case, such as a following chunk that was dropped or reached the chunk queue late, the line leaves in two parts and the held unit takes them as under Held lines.

``done_valid`` pulses with the line that ends a chunk, its last destination line or the joined line.
A destination line that holds a byte of an R beat with an error response is written like any other, and ``rd_err_valid`` pulses as it leaves.

Held lines
~~~~~~~~~~

The held unit has 64 entries, two for each stream, of which a per-stream bit names the tail.
An entry's valid bit and line address are flip-flops of the address array.
Its data is at the entry's index in ``u_held_data_lo`` (bytes 0 to 31) and ``u_held_data_hi`` (bytes 32 to 63), and its byte mask in ``u_held_mask``.
At most one entry holds a given line.

Partial lines, and full lines that end a descriptor, wait in the four-line input queue in flip-flops.
On entry a line compares its address with the candidate queue and the AW and W registers, whose lines are all older.
If one of them falls on its address, the line is not handled at the head of the input queue until every such line has issued, and it is left out of their match.
The candidate queue is in order, so the record can be the number of candidate lines ahead of it.

The line at the head of the input queue is handled as follows.

.. csv-table::
   :header: "Line", "Action"
   :delim: |

   partial first line, and its stream's tail holds its address | the tail becomes the stream's head entry and is merged with the line
   partial first line, no tail of its stream at its address | written at once with its strobes through the priority queue, unless it is also the chunk's last line and is held as below
   partial last line, and the descriptor continues or has ``chain`` | held in the stream's tail entry
   partial last line ending a descriptor without ``chain`` | written with its strobes through the priority queue
   full line that ends a descriptor | passed to the priority queue

Before any of these, an entry that holds the same address, other than the tail that the line continues, is written out.
So is the stream's tail when it holds another address.
A merge result that is still partial is handled as the line alone would be, so it is held as the tail or written out by the rules for last lines.

A merge reads both data macros and the mask macro in one cycle.
In the next cycle the read data arrive 240 ps after the clock (an estimate from typical-only views) and the new bytes are merged into the line in the merge register.
In the third cycle the line goes to the priority queue and the entry is freed if all 64 bytes are present, and otherwise data and mask are written back.
A new tail costs one write cycle and a written-out entry one read cycle, so each partial line needs at most two cycles of the data macros, and the input queue hides them.

An entry is written out with its strobes, through the merge register and the priority queue, in these cases:

* a flush of its stream is taken (FLUSH, a pause at the stop byte, ABORT),
* the head of the candidate queue matches it,
* another partial line enters at its address and does not continue it,
* it is its stream's tail and a partial line of that stream at another address arrives.

A flush is taken at once, since ``flush_ready`` is low only while an earlier flush is still waiting.
The stream's entries are written once the lines of that stream that were in the input queue and the merge register when the flush was taken have been handled, and later lines follow the rules above.

``match_hit`` compares ``match_addr`` with the 64 entries, the four input queue lines that are not younger than the candidate, the merge register and the two priority queue lines, 71 comparators in all.
On a hit on an entry the held unit moves that entry to the priority queue ahead of other work.
On a hit on an input queue line the candidate waits while that line is handled, and if the line ends up in an entry, the hit then writes that entry out.
The priority queue holds two lines and is drained in order.

Write issue
~~~~~~~~~~~

The candidate queue holds five lines in flip-flops, and reads a slot through a multiplexer whose unused pointer values read zero.
The AW and W registers load together with one line when both are empty or emptying, and they empty independently on ``axi_awready`` and ``axi_wready``.
A line has issued when both its AW and W transfers have taken place.
In each cycle in which they can load, the source is chosen in this order:

#. the line at the head of the priority queue, if it has been offered there for 16 cycles,
#. the head of the candidate queue, if ``match_hit`` is low,
#. the oldest priority line.

A line loads only while fewer than 128 writes are outstanding and the run-length queue can take it.
AW carries the line address with ``awlen`` 0, ``awsize`` 6, INCR, ID 0, ``awcache`` 4'b0011 and ``awprot`` 0, and W carries the data, the strobes (all ones for a full line) and ``wlast`` 1.
The run-length queue has 32 entries of stream and line count, and a line of the stream of the newest entry extends it.
``axi_bready`` is high whenever the core is out of reset.
Each B response decrements the oldest entry, which is freed at zero, and a response other than OKAY gives ``wr_err_valid`` with that entry's stream.
Per-stream counts of lines in the candidate queue, the AW and W registers and awaiting B, ORed with the held unit's per-stream busy bits, give ``wr_busy``.

Control registers
~~~~~~~~~~~~~~~~~

The address phase is captured in registers without reset whenever ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high.
Fabric registers complete with one wait state.
A CMD write loads the command word, toggles the command request, and waits until the core's acknowledge toggle returns.
On the core side the synchronized toggle gives ``cmd_valid`` with the held word, and the acknowledge toggles once ``cmd_ready`` has taken it.
A core register read works the same way with the status request, ``stat_addr`` and the STREAM_SEL value, and the core holds ``stat_rsp_data`` until the fabric side has taken it.
A status read waits about 12 fabric cycles.
A command whose stream is ``NUM_STREAMS`` or more is taken and ignored.

Faults, checkpoints and resume
------------------------------

A fault response takes a fixed path, with no other request in its way, from the translation port to the page request output.

.. csv-table::
   :header: "Cycle", "Fault path"
   :delim: |

   0 | response with ``xlat_rsp_fault`` transferred at the port
   1 | response register, chunk table read by the tag gives stream, page, side, ``desc_id`` and chunk offset
   2 | fault register, chunk offset compared with the stream's stop byte, stop byte lowered, page request word written into the tag's fault queue entry
   3 | ``u_ckpt_dptr`` and ``u_ckpt_poff`` written, fault queue head selected by the output arbiter and loaded into the output register
   4 | ``prq_valid`` high from the output register

A fault on a chunk that starts beyond the present stop byte, or of a stream in IDLE, PAUSED, ERROR or ABORTING, changes nothing and raises no page request.
The fault queue keeps the order in which faults arrived, and its entry and the tag are freed when the page request has been transferred.
The output register takes the fault queue and the pending-error bits in turn when both wait, and pending errors go lowest stream first.

A stream in STOPPING issues the chunks before its stop byte and drops the rest.
When its count of chunks issued and not done is zero and the chunk table holds none of its chunks that are not yet issued or dropped, the stream enters STOPPING and the stream table sends a flush for it.
Once ``wr_busy`` of the stream is low, ``u_ckpt_count`` is written with the stop byte and the stream enters PAUSED.
``u_ckpt_dptr`` and ``u_ckpt_poff`` are written by the fault path whenever a fault sets or equals the stop byte, and no bit records whether a stream's checkpoint has been written.

.. csv-table::
   :header: "Macro", "Contents"
   :delim: |

   ``u_ckpt_count`` | stop byte, which is the completed byte count of the head descriptor (32 bits)
   ``u_ckpt_dptr`` | head ``desc_id`` (16 bits) and its queue slot (2 bits)
   ``u_ckpt_poff`` | source and destination page offsets of the stop byte (12 bits each), source and destination faulted flags

Unused bits are zero.
A RESUME taken while the stop byte is set sets resume-pending.
Once the stream is PAUSED and its writes have completed, the stream table reads the stop byte from ``u_ckpt_count`` and applies it two cycles later, or later while the splitter is allocating: the issue offset becomes the stop byte, the stop byte is cleared and the stream enters RUN.
In ERROR the resume stays pending until ABORT clears it.
A RESUME for a stream with neither a stop byte nor a pending resume is dropped.
A fault that lowers the stop byte while a resume is pending leaves it pending, so the stream pauses at the lower byte, resumes at once and faults again if its page is still not mapped.

Errors, flush and abort
-----------------------

An R or B error of a stream in RUN, STOPPING or PAUSED sets its error kind and pending-error bit and moves it to ERROR, which the scheduler never picks.
Errors of a stream in ERROR or ABORTING are ignored, so each stream raises one error request.
The pending-error bit is cleared when its page request is transferred.
Chunks already issued run on and their writes complete, and the held lines stay until ABORT.

FLUSH sends a flush for the stream and changes nothing else.

ABORT moves the stream to ABORTING, discards its queued descriptors, clears the enabled bit, stop byte, resume-pending and error bits, and lets the chunk table drop its unissued chunks.
The stream table sends a flush at once and, if a chunk of the stream was in flight at or after the ABORT, once more when its count of issued chunks is zero and ``wr_busy`` is still high, because such a chunk can leave a partial line held after the first flush.
The flush's own pending state also shows in ``wr_busy``, so no third flush is sent.
The stream enters IDLE once its count of issued chunks is zero, ``wr_busy`` is low, the chunk table holds none of its chunks, and neither its pending-error bit nor the output register holds a page request of the stream.
A chunk leaves the count in the third cycle after the line that ends it leaves the aligner (two chunks with ``done_two``), which is the first cycle in which the stream table's registered copy of ``wr_busy`` shows that line, so the count and ``wr_busy`` are never both clear while the line is on its way to the write port.
The same drain condition decides the pause in STOPPING.
Descriptors taken after the ABORT are queued as usual.

Protocol rules from the models
------------------------------

The protocol models (Archivolt-DRU protocol models) add these rules to the sections above.
Each one but rule 5 has a model run that fails without it.

#. A translation response for a chunk that has been dropped changes nothing and raises no page request once its stream has paused, failed or been aborted. Before the pause it can only equal the stop byte, and it counts as a fault at that byte.
#. A stream enters STOPPING, and so pauses, only when the chunk table holds none of its chunks that are not yet issued or dropped, so its chunks at or after the stop byte have been dropped first. An entry whose chunk was dropped may still wait for the response of its other page.
#. A stream in ERROR has its chunks dropped without firmware acting.
#. ABORTING ends only when the chunk table holds no undropped chunk of the stream and no page request of the stream waits at the output.
#. Each end of a handshake is cleared while its own domain's reset or that domain's copy of the other reset is asserted. A domain takes a toggle that the other domain's reset has cleared later than its copy of that reset: the core takes the request one stage after its synchronizer, and the fabric takes the acknowledge two stages after its synchronizer and tests the core reset ahead of the acknowledge in its wait state. This guard needs the clock condition under Resets. The models check a different rule for the crossings, under which an end keeps its value through its own domain's reset, and they do not cover the guard.
#. Each reset lasts until the other domain's copy of it has asserted, which the minimum length below covers.
#. A partial line entering the held input queue waits for the older full lines at its address, counted once each, including one that leaves the candidate queue in the same cycle, and is left out of their match.
#. Any line that enters the held unit, a full line that ends a descriptor included, first writes out another entry that holds its address.
#. The ordering match covers both priority-queue lines.

Clocks and resets
-----------------

.. csv-table::
   :header: "Clock", "``func``", "``shift``", "Domain"
   :delim: |

   ``core_clk`` | 943 ps (1.06 GHz) | 10 ns | every unit except the fabric side of ``dru_csr``
   ``fabric_clk`` | 2.0 ns (500 MHz) | 10 ns | AHB-Lite slave, fabric registers, fabric ends of the crossings

The clocks are asynchronous.

Clock gates
~~~~~~~~~~~

The core clock is gated at three levels.
Root gates at the first level of the tree stop whole groups of units.
Stage gates, clocked from their root's gated clock, stop the data banks of a pipeline stage, and the held unit as a whole, in the cycles in which they cannot load.
Below both, synthesis infers gates from register enables, each for about seven flip-flops.
The descriptor intake and the core side of the control registers have inferred gates only, and the reset synchronizers, the synchronizers of the crossings and the enable registers of the root gates and of the held unit's gate run on the ungated clocks.

.. csv-table::
   :header: "Root gate", "Units", "Enable register loaded with the synchronized reset and"
   :delim: |

   ``u_read_clock_gate`` | read issue, read staging, aligner | the busy flags of these units, ``chunk_valid``, ``axi_rvalid``
   ``u_write_clock_gate`` | held lines (through their own gate), write issue | the busy flags of the held unit, write issue and aligner, ``full_valid``, ``part_valid``, ``flush_valid``, ``axi_bvalid``
   ``u_control_clock_gate`` | stream table, scheduler, splitter, translation port, fault handler, checkpoint store | the busy flags of these units and of the descriptor intake, control registers, aligner and write issue, ``cmd_valid``, ``xlat_rsp_valid``

A root gate's enable comes straight from its enable register, which runs on the ungated clock.
The root gate's clock arrives about one insertion delay before the register's, and the register leaves the enable the rest of the period.
A group therefore wakes one cycle after a request, and its ready outputs towards other groups are ANDed with its enable so that no transfer happens while its clock is stopped.
A valid that has no ready (lines from the aligner, done and error pulses, descriptor pushes, status requests) is announced by the sending unit's busy flag, which rises at least one cycle earlier and is part of the receiving group's enable.

The gate of a data bank opens from the valid of the stage before the load, or from an OR of a few such valids.
The bank loads from that stage, so the gate passes the edge of the load without an enable register of its own.
An enable register loaded from the sender's valid would open one edge after the valid is taken, and the load would be lost.
The valid and handshake bits of each stage stay on the root clock, split from the data banks, which have no reset.
An assertion beside each bank (its name ends in ``gate_open``) checks in every testbench run that the bank loads only while its gate is open.

.. csv-table::
   :header: "Stage gate", "Registers", "Flip-flops", "Enable", "Look-ahead"
   :delim: |

   ``u_held_clock_gate`` | every register of ``dru_held`` | 6,250 | ``held_enable_q``, ``part_valid`` or ``flush_valid`` | the aligner's output register holds a partial line, or the stream table offers a flush
   ``u_stage.u_gather_gate`` | ``g_data``, ``g_error`` | 513 | ``r_valid`` | the R capture register holds a beat
   ``u_stage.u_third_gate`` | ``x_data``, ``x_error`` | 513 | ``m_count`` not zero | the macro outputs hold lines of a read
   ``u_stage.u_output_gate`` | ``o_data``, ``o_error`` | 513 | ``x_valid``, or ``m_count`` not zero | the third line register or the macro outputs hold a line
   ``u_align.u_input_gate`` | ``a_data``, ``a_rotate`` and the line descriptions ``a_f`` and ``a_s`` | 659 | ``src_valid`` | the staging output register holds a source line
   ``u_align.u_carry_gate`` | ``carry_data``, ``carry_error``, ``hold_data`` | 1,025 | ``a_valid`` | the first stage holds a rotated line
   ``u_align.u_out_gate`` | ``out_line`` | 631 | ``a_valid``, ``pend_valid`` or ``hold_valid`` | the first stage, the pending line description or the held line holds a line
   ``u_wr_issue.u_candidate_gate`` | ``cand_addr``, ``cand_data`` and ``cand_stream`` of the five slots | 2,815 | ``full_valid`` | the aligner's output register holds a full line
   ``u_wr_issue.u_write_gate`` | ``aw_addr_q``, ``w_data_q``, ``w_strb_q``, ``issue_stream_q`` | 633 | a live candidate slot or ``prio_valid`` | the candidate queue or the priority queue offers a line
   ``u_rd_issue.u_queue_gate`` | the 16 entries of the chunk queue, and the stream, last source and destination lines and end offsets of the chunk taken last | 1,389 | ``chunk_valid``, while no chunk is current or the current one is on its last burst | the translation port offers a chunk that read issue can take
   ``u_xlat.u_table_gate`` | chunk fields and page numbers of the eight entries | 1,592 | the splitter's phase not idle, or a response in the skid buffer | the splitter forms the chunk before its allocation, and a response waits in the skid buffer before it writes its page number
   ``u_stream_table.u_data_gate`` | ``issue_offset``, ``stop_offset``, ``head_desc_id`` of every stream | 1,280 | the splitter's phase not idle, ``check_valid``, the descriptor intake's second row decided, or the resume phase APPLY | a chunk is formed, a fault is compared with the stop byte, a descriptor's last row is written, or a resume loads the issue offset

The flip-flop counts are those of the RTL.
``held_enable_q`` runs on the ungated clock and is loaded with the synchronized reset, the held unit's busy flag, ``part_valid`` and ``flush_valid``.
A partial line or a flush is taken at the first edge, because both are flip-flop outputs that open the gate in their own cycle, and the register then holds the gate open while the unit holds, queues, merges or writes out a line or has a flush pending.
``flush_ready`` is ANDed with the held unit's enable as well as with the write root's.

R, B and translation responses are never back-pressured and can arrive in the cycle after their request.
Their capture registers (``r_valid`` and ``r_data`` in read staging, ``b_valid_q`` and ``b_resp_q`` in write issue, the response skid buffer of the translation port) stay on the root gates, whose enables open from the request itself and hold while any request is outstanding.
Read issue is busy from the moment a burst loads the AR register and takes its staging credit until its last line has been read from staging.
Write issue is busy from the loading of the AW and W registers until the last B response of every run.
The translation port is busy while its request register is loaded or any tag waits for its response.
A response one cycle after its request therefore finds its root open, and the valid at the port enables the inferred gate of the capture register.

A unit that waits for a level from another unit keeps its clock while the wait can end.
The stream table waits for ``wr_busy`` to fall before a pause, a resume and the end of ABORTING, and its busy flag, which holds the control root open, is set while any stream has ``wr_busy`` set, chunks in flight or in the chunk table, a resume ready, or is in STOPPING or ABORTING.
Write issue registers ``wr_busy`` on the write root, whose enable holds while any line is queued, held or awaiting its B response.
A line in the held input queue that waits for older lines at its address keeps the held unit busy, so ``held_enable_q`` holds until those lines have issued.

The enable registers of the root gates and of the held unit's gate are loaded with the synchronized reset, so each gate passes every edge during reset and also the first edge after it ends.
The ready registers (``rready`` in read staging, the run flag behind ``axi_bready``, ``xlat_rsp_ready``, ``cmd_ready``) load 1 at that edge.
The other stage gates open from valid bits that reset clears, and the banks behind them hold no state that reset must clear.

A gate's enable is a flip-flop output, or an OR of a few flip-flop outputs with at most a state decode in front, and nothing else, because a gate high in the tree sees an early clock.
Its budget is given under Sizes and margins.
Root and stage gates take ``scan_en`` as their test enable.

Clock tree
~~~~~~~~~~

The tree stage builds one tree below the clock pin and each gate, hangs the SRAM clock pins on the trees of their own gates, and then sets the arrivals that hold depends on, before the chains are ordered and before any hold repair.
Its report (``reports/tree_10_cts.rpt``, and ``reports/tree_12_eco.rpt`` on the final layout) gives the block's mean arrival, the port register groups' offsets from it, each gate tree's mean arrival, each SRAM clock pin against the flip-flops that drive the macro, the arrival at each level of the tree, and the register hold ends under 10 ps by the gate trees of launch and capture.

Levels.
Release 1.2's final layout gives these late arrivals at SS (5% derate), from the ``core_clk`` pin:

.. csv-table::
   :header: "Clock pins", "Count", "Late arrival at SS, mean (range)"
   :delim: |

   root gates | 3 | 53 ps (49 to 60)
   stage gates | 12 | 215 ps (148 to 272)
   inferred gates | 3,011 | 344 ps (268 to 372)
   flip-flops | 20,510 | 375 ps (360 to 402)

The plan's first estimate of about 300 ps of insertion is replaced by these levels, and the enable budgets under Sizes and margins are recomputed from them.
No change in this release shortens the insertion.

SRAM clocks.
Each macro's clock buffer is first placed at the leaf level of its gate's tree, fed from the net above the nearest leaf buffer.
Its pin then arrives with its drivers' clocks or after them, while the macros ask 50 ps of hold at every input and a flip-flop that drives a macro directly gives about 50 ps of data delay.
A macro whose inputs miss hold at FF therefore has its buffer fed from one level higher in the same tree, which brings its pin 15 to 20 ps ahead at FF; the buffer stays beside the macro, so that the long wire is a net of the tree.
A two-port macro's read and write pins hang on one buffer and move together, so reads and writes keep one edge.
The move puts the buffer's wire on the net one level up and takes it off the net below, and both nets also clock other registers.
Each move is therefore measured on the mean arrival of every port register group; where a group moves by more than 0.5 ps, the new feed's driver is tried one and two sizes up and the old feed's driver one size down, and the move is taken back if no pair brings every group within 0.5 ps.
In release 1.3 the count checkpoint regfile moved with its drivers resized, and the descriptor cache stays at the leaf level, since its move delays the descriptor intake registers by 1.4 ps at best.
In release 1.4 the two held-line data macros and the byte mask macro move, and the offset checkpoint regfile with its drivers resized.
The four staging macros stay at the leaf level, because one of them shares a branch with the R capture registers.
The macros have a typical view only, which serves both corners with twice the standard derate, so their arrival targets and their hold at FF are estimates.

Launch delays.
Registers on the tree of one gate that launch into another gate's tree can miss hold by the skew between the two clock paths, most of it the derate on the part of the trees that they do not share.
Where such registers sit behind an inferred gate of 16 flip-flops or fewer, that gate gets a ``BUFx4`` in its clock (about 14 ps at FF and 28 ps at SS), provided its registers' own data inputs keep 16 ps of hold at FF.
A launch delay is never made on a gate that clocks input port registers (the R, B and W capture, the descriptor intake, the translation response and the page request registers), since the port budgets count from their arrival.
Each delay moves the block's mean arrival, so the gates are taken worst miss first while the delayed flip-flops move the mean by at most 0.3 ps at SS; release 1.3 delays 28 and release 1.4 delays 33.
Balancing the means of the gate trees is not a goal: equal means still leave about 15 ps between two leaves.

Crossings.
The register hold ends that remain are read on the routed layouts, where the tree report lists them by the gate trees of launch and capture with the skew of the worst, and the run records give each gate tree's drift from the tree stage's estimate to routing (up to 7.7 ps earlier and 8.4 ps later on release 1.3's layout).
The tree stage mends a crossing by a launch delay only where it misses at the tree stage; the crossings that miss only once routed, chiefly the aligner's output into the held-line queue, whose launching gates are larger than 16 flip-flops, keep their hold cells, within the register bar.
Placing the two gates or their leaf buffers and assigning the capture flip-flops to other leaves were not used in release 1.3.

Setup screen.
Every SRAM tap and launch delay is judged once all of them are made and setup is repaired, against +35 ps of setup at SS in ``func``: the +30 ps that the final layout keeps and 5 ps for the drift from the tree stage to routing.
A macro's inputs are judged with twice their remaining hold miss at FF taken off their setup, since the delay cells that mend it take about twice as long at SS; a launch delay is judged on the paths that its registers launch, with the buffer's SS delay in them.
The step whose paths keep the least is taken back first, and again, until the paths of every step left keep +35 ps.
The tree stage repairs setup to +40 ps at SS, since from the tree stage to the final layout the worst setup fell by up to 6.9 ps and rose by up to 36 ps in the attempts of release 1.3.

Clock reference.
The port budgets count from the mean arrival over the core flip-flops, and the top balances its registers to it, so the tree stage holds that mean within 3 ps of release 1.2's (375 ps late at SS, 190 ps early at FF) and each port register group within 1 ps of its release 1.2 offset from the mean.
The port hold lists of the ECO are made after the tree stage, from the routed layout.

Resets
~~~~~~

Each domain has two reset synchronizers of two stages, one for its own reset port and one for the other domain's.
Each end of a crossing is reset by the OR of the two.
The ready and valid outputs are registers that the synchronized reset clears, with no gate after them.
A synchronizer asserts within three edges of the port falling, so they are low from the fourth edge, and ``axi_rready``, ``axi_bready`` and ``xlat_rsp_ready`` at the fifth, because they sit behind root gates whose enable registers load the reset at the fourth edge while their groups are idle.
A valid output is high only while its group's gate is open.

.. csv-table::
   :header: "Reset", "Core domain", "Fabric domain"
   :delim: |

   ``core_rst_n`` alone | Every control register is cleared. Streams are disabled and IDLE, the queues, chunk table, fault queue, held entries, credit and run-length queue are empty, and ``bad_desc`` is clear. Macro contents are kept and treated as empty. | SCRATCH and STREAM_SEL keep their values. The fabric ends of the crossings are cleared, and a pending or new core read or CMD write ends with ERROR until the core leaves reset.
   ``fabric_rst_n`` alone | The core keeps running and only the core ends of the crossings are cleared. A command that the stream table took before the core's copy of the fabric reset asserted takes effect, and any other is lost. | SCRATCH and STREAM_SEL are cleared, ``ahb_hreadyout`` is low, and a transfer in progress is abandoned.
   both | as ``core_rst_n`` alone | as ``fabric_rst_n`` alone

The minimum reset length follows from the synchronizers.
In a domain with clock period T, a synchronizer asserts within three edges of the port falling (two stages, plus one edge when the first stage sees the fall inside its setup window) and releases two to three edges after the port rises.
Logic behind a root gate, the held unit included, is cleared two edges after the assertion, one edge to load the enable registers and one to clear the registers through the opened gates.
A domain is therefore cleared within 5T of the fall, and it is cleared before its own release when the pulse lasts at least 3T.
For a crossing, the end in domain X must be cleared at least one edge of domain Y before the end in domain Y leaves reset, otherwise the first stage of Y's synchronizer can sample a stale toggle.
With X cleared by 5T\ :sub:`X` after the fall and Y released no earlier than 2T\ :sub:`Y` after the rise, the pulse must last at least 5T\ :sub:`X` - T\ :sub:`Y`.

.. csv-table::
   :header: "Condition", "``func``", "``shift``"
   :delim: |

   core domain cleared (3T\ :sub:`core`) | 2.8 ns | 30 ns
   fabric domain cleared (3T\ :sub:`fabric`) | 6.0 ns | 30 ns
   core ends cleared before fabric ends release (5T\ :sub:`core` - T\ :sub:`fabric`) | 2.7 ns | 40 ns
   fabric ends cleared before core ends release (5T\ :sub:`fabric` - T\ :sub:`core`) | 9.1 ns | 40 ns
   required, 16 cycles of each clock | 32 ns | 160 ns

The required length is 3.5 times the worst condition in ``func`` and 4 times in ``shift``, and it also covers the same conditions for both resets together.
The command and status words are held stable until the acknowledge returns and are bounded to one period of the receiving clock in the constraints, so no handshake needs more than its toggle to cross.

A reset clears the toggle of its own domain one edge after the synchronized reset asserts, and from a toggle that was set the other domain would read that change as a request or an acknowledge.
The other domain's copy of the reset must therefore act first.
Both the toggle and the reset reach the other domain through paths bounded by the constraints' crossing bound, B\ :sub:`fc` from the fabric to the core and B\ :sub:`cf` from the core to the fabric, and either path can be as short as a wire, so the reset can arrive up to the bound less one period of the sending clock after the toggle.

* Fabric reset. The core's copy acts at the second core edge after its first stage samples the reset, and the request toggle is taken at the third edge after its first stage samples it, one stage later. The copy wins if it is sampled no more than one core edge after the toggle, which needs B\ :sub:`fc` - T\ :sub:`fabric` < T\ :sub:`core`.
* Core reset. The fabric's copy acts at the second fabric edge after its first stage samples the reset, and the acknowledge completes a transfer in the wait state at the fourth edge after its first stage samples it, two stages later, and only after the wait state has tested the copy. That needs B\ :sub:`cf` - T\ :sub:`core` < 2T\ :sub:`fabric`.

Each condition also loses a few tens of picoseconds to the synchronizer flip-flops' sampling window and the skew between them.

.. csv-table::
   :header: "Reset", "Condition", "``func``", "``shift``"
   :delim: |

   ``fabric_rst_n`` | B\ :sub:`fc` < T\ :sub:`fabric` + T\ :sub:`core` | 943 ps < 2,943 ps | 10 ns < 20 ns
   ``core_rst_n`` | B\ :sub:`cf` < T\ :sub:`core` + 2T\ :sub:`fabric` | 2.0 ns < 4,943 ps | 10 ns < 30 ns

Each bound is one period of the receiving clock, so both conditions hold for any ratio of the two periods, with at least one fabric period to spare.

Scan shift
~~~~~~~~~~

In ``shift`` both clocks run at 10 ns from their ports, ``scan_en`` is 1 and every clock gate's test enable follows it.
Chains never mix clocks: 15 chains on ``core_clk`` and one on ``fabric_clk``, each starting and ending at its scan pins on the south edge.
Scan ports are declared in the RTL with outputs tied low.
The chains are first stitched by location after the first global placement, for the placement's checks and repair, and then stitched again by the clock tree inside the tree stage, once the tree and its SRAM clock buffers stand and before any hold repair.
Only then are the clock arrivals known, and no delay cell yet hangs on a scan input that a new order would leave without a load.

A scan link (one flip-flop's QN to the next one's SI) has no logic, and the SI hold check of the kit's scan flip-flop is timed in both modes.
A link covers the launching flop's clock-to-QN less the SI hold time and the 8 ps of hold uncertainty, a median of 17.5 ps at FF on this layout.
Against that it is charged the late capture clock less the early launch clock, and with the 5% derate the unshared part of two clock paths costs about 17 ps between root gates, 7 to 12 ps between stage gates and 3 to 4 ps between two leaves of one stage gate.
Flops of one leaf net share the whole tree, so a link inside a leaf always holds.

The order is built as follows.

#. Flops are grouped by the net on their clock pin (a leaf, about seven flops below one inferred gate). A leaf is visited in one run.
#. Core leaves are sorted west to east by their centroid and cut into 15 stripes of equal flop count. A leaf at a cut is split, so the core chains differ by at most one flop.
#. In each stripe an open path over the leaves runs from the chain's scan-in pin to its scan-out pin. It is priced by the wire between leaves and by 5 um for every picosecond that the estimated hold slack of a step between two leaves falls under 6 ps, and improved by moving runs of one to three leaves. Leaves of one stage gate therefore follow one another wherever a step out of their tree would cost more than the wire it saves.
#. The estimate takes each flop's early arrival at FF, its late arrival and the cover of its link from the timed chains of the placement, and credits a step with the common path pessimism of the last shared tree cell (0.153 times that cell's early arrival, fitted on the same links).
#. After restitching, each link is judged by the timer's hold slack at ``shift`` FF and SS, with the derates and with clock reconvergence pessimism removed.

A link still under 6 ps takes a lockup latch.
The latch is a ``DLLx1`` of the kit, transparent while its clock is low, clocked from the launching flop's leaf net and placed beside that flop, with D on the flop's QN and Q on the next SI.
The next flop then samples the bit half a shift cycle after the latch closed, and the latch adds no bit to the chain.
In ``func`` a latch drives only scan inputs.
Latches are named ``scan_lockup_<chain>_<n>`` and are listed for sign-off's structure check.

Synchronizers keep their two stages adjacent in their chain, first stage before second.
A second stage that the tree put on another leaf net than its first is moved to the first's leaf net, which is one buffered net of the same ungated clock, so no tree step follows a first stage.
No latch follows any register at the end of a clock-domain crossing or of a reset input (53 registers, six synchronizer first stages among them), and no chain ends on one, since its output would otherwise reach ``scan_out`` in every mode.
The stitching stops with an error where a latch would follow a synchronizer's first stage.

The fifteen core chains are equal in length within one flop, since the longest sets the shift time, and the fabric chain stays alone.
The chain check of the placement runs in CI, and the same check with balance (at most 4 flops between core chains) and the first-stage rule runs on the tree stage and the final layout in ``make signoff``, where ``make check-scan`` also shifts every chain, latches included, on the final netlist.

The ECO's hold aim comes from the correlation of the flow's timing with sign-off's.
With the routed and final parasitics extracted as sign-off extracts them (OpenROAD's extraction with the kit's via resistances), the ECO's timer reads hold at most 0.8 ps above sign-off at register, SRAM and scan ends near the aim, on two layouts, each corner timed alone.
The aim is that difference plus 1 ps, rounded up to 2 ps over the uncertainty, and the integration notes give the top that margin.
Input port ends keep their own lists, each mode and corner timed alone, and their own aim of 4 ps, because their difference comes from the port budgets' mean-arrival reference (13 ps at FF and 20 ps at SS in the ECO's session with both corners loaded) and they moved by up to 1.3 ps from the routed to the final layout.

Sizes and margins
-----------------

Timing budgets at SS, with 5% derate, assume a flip-flop setup of about 25 ps.

.. csv-table::
   :header: "Path", "Budget", "Derivation"
   :delim: |

   translation input to its register | about 300 ps | 943 - 615 outside - 28 uncertainty, leaving 286 ps of cell and wire delay after derate, so the port is registers at the pins and nothing else
   AXI4 and descriptor ports | 490 ps | 943 - 425 - 28
   page request output | 535 ps | 943 - 380 - 28
   AHB-Lite ports | 940 ps | 2000 - 1000 - 60
   SRAM read to merge or aligner register | about 650 ps (estimate) | 943 - 240 (218 ps read with 10% derate, typical-only view) - 28 - setup
   address match to write queue head and AW and W enables | about 500 ps (estimate) | candidate register, 71 comparators of 46 bits and an OR tree of four levels, which may use SLVT
   root gate enable register to root gate | about 570 ps | 943 + 48 - 368 - 25 - 28: the root gate's clock at 48 ps (53 ps late, early derate), the enable registers on the ungated tree at 368 ps late, about 25 ps of gate setup and 28 ps of uncertainty (levels under Clock tree)
   stage gate enable, from its register to the stage gate | about 590 ps | 943 + 133 - 430 - 25 - 28: the earliest stage gate at 133 ps (148 ps late, early derate) against the latest register at up to 430 ps late once launch delays are made (402 ps in release 1.2), left for clock-to-output, the OR and the wire

.. csv-table::
   :header: "Size", "Value", "Derivation"
   :delim: |

   staging | 128 lines | A line holds credit from its burst's reservation until it is read: one cycle in the AR register, the read latency L, its place in the burst (7.5 beats on average) and about five cycles of capture, pairing, write and read. At line rate that is L + 13.5 lines, and the next burst needs 16 free, so L + 29.5 must not exceed 128. Line rate holds up to L = 98, and the interface specification states 96.
   write tracking | 128 writes, 32 runs | A write latency of 100 cycles at one line per cycle keeps 100 writes outstanding, and 128 leaves margin for the B path. A page gives at most three chunks and three priority lines, and a priority line can split a run in two, so a page needs at most nine runs and the two pages in flight at most 18.
   tags | 16 | 8 chunk entries times 2 sides. At full load a page gives at most three chunks in 66 cycles, so an entry is needed every 22 cycles, and eight entries cover a translation round trip of about 150 cycles besides the wait for read issue.
   fault queue | 16 entries | one per tag, and a faulted tag is not reused before its page request has left, so the queue cannot overflow
   held entries | 64 | 2 per stream at 32 streams, the macro depth. The head entry merges while the tail entry takes the chunk's new last line, so a chunk of one or two lines never waits.
   held input queue | 4 lines | The almost-full flag is registered and the aligner's output stage has one line in flight, so two free entries are kept. The other two absorb a match stall and the two macro cycles of a merge.
   candidate queue | 5 lines | Two free entries are kept as in the held input queue. At full load the write port has no spare cycle, so each forced priority line leaves one more line in the candidate queue until the aligner next sends a partial line, and a forced line can follow before that. With four lines such a take raised ``full_afull``, and each cycle that the aligner stops costs a read slot. With eight the queue held at most four lines at full load of unchained misaligned pages, and five keep the page figure within 0.04 cycles of six for 272 um2 less area.
   priority queue | 2 lines, 16-cycle wait at the head | Only the head line ages, so forced lines are at least 17 cycles apart. A priority line therefore waits at most 33 cycles for the write port.
   chunk queue to the aligner | 16 chunks | At full load about 128 lines are in flight, about six chunks of 22 lines.
   page time | 66 cycles | The specification's limit. An unchained misaligned 4 KB page spans at most 65 source and 65 destination lines. A line that a chunk shares with its following chunk is normally read once and leaves the aligner once, also where one of the chunks lies in that line alone, so the page takes at most 65 R beats and 65 aligner cycles, a cycle under the limit.

Floorplan
---------

The outline is a rectangle with height 1.4 times width, sized for 50% utilization by cells and macros.
The eleven macros take 11,282 um\ :sup:`2`.
Cells at 32 streams take about 12,100 um\ :sup:`2` (25,000 scan flip-flops at 0.36 um\ :sup:`2`, 34,000 other cells at about 0.08 um\ :sup:`2` and 1,000 clock gates).
At 50% that gives a core of about 46,800 um\ :sup:`2`, 183 um wide and 256 um tall.
The outline was computed in the same way from the first synthesis at 16 streams and frozen with the RTL at 181.008 by 253.53 um (45,891 um\ :sup:`2`, with a 1.08 um margin to the core), and later netlists are placed in it unchanged.
Regions below are given for the planned 183 by 256 um core, from its lower left corner.
Macro positions are those that the floorplan script derives from the frozen outline, in the frozen die.

.. csv-table::
   :header: "Region", "Place", "Contents"
   :delim: |

   west band | x 0 to 70 | AXI4 and descriptor port registers, descriptor intake at the north end, read issue, write issue with the candidate queue, match comparators and held address array at mid height
   staging column | against the east edge, y 28 to 228 | ``u_stage_0`` to ``u_stage_3``
   datapath spine | x 114 to 150 | staging gather and serializer, aligner, held input queue, merge register and priority queue
   held-line column | x 80 to 114, y 97 to 228 | ``u_held_mask``, ``u_held_data_lo``, ``u_held_data_hi``
   north | x 0 to 80, above y 150 | translation port registers, splitter, scheduler, stream table, ``u_desc_cache``
   south | below y 30 | fault handler, checkpoint macros, control registers, crossings and the fabric clock tree
   bus crossing | x 70 to 114, y 30 to 95 | no macro, so the R and W buses (about 1,700 wires) use M2, M4 and M6

.. csv-table::
   :header: "Instance", "Macro (um)", "Lower left (um)", "Orientation", "Pins face"
   :delim: |

   ``u_stage_0`` to ``u_stage_3`` | 64x256, 33.25 x 46.8 | (146.68, 31.73 + 47.76 k) | R0 | west, the spine
   ``u_held_data_lo``, ``u_held_data_hi`` | 64x256, 33.25 x 46.8 | (77.43, 142.85), (77.43, 190.61) | MY | east, the spine
   ``u_held_mask`` | 64x64 two-port, 8.36 x 28.0 | (102.32, 113.81) | MY | east, the spine
   ``u_desc_cache`` | 256x128, 16.72 x 84.0 | (25.08, 168.43) | R0 | west, the intake
   ``u_ckpt_count``, ``u_ckpt_dptr``, ``u_ckpt_poff`` | 32x46 two-port, 6.08 x 16.8 | (34.46, 1.10), (84.46, 1.10), (134.46, 1.10), each between a VDD and a VSS bump of the first row | R0 | west

Every macro has its pins on one vertical edge on M4, faces a channel of standard cells, and obstructs M1 to M4.
The stacked staging and held-line macros stand 0.96 um apart (a 47.76 um pitch), so that the router reaches the pins near their ends, and the two-port macros keep 5 um clear around them for their local power grid.
Room for about five hold buffers per macro input is left along each pin edge.

.. csv-table::
   :header: "Edge", "Signals", "Pins", "Layer"
   :delim: |

   west | from north to south ``desc_*``, ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``core_clk`` and ``core_rst_n`` at mid height, ``axi_ar*``, ``axi_r*`` | 1,524 | M4
   north | ``xlat_req_*``, ``xlat_rsp_*``, between the descriptor cache and the held-line column (x 44 to 75 in the frozen die) | 106 | M5
   south | ``prq_*``, ``ahb_*`` with ``fabric_clk`` and ``fabric_rst_n`` beside them, ``scan_*`` | 278 | M5
   east | none | 0 | 

The west edge carries its 1,524 pins on M4 over about 249 um, about one every 0.164 um, which is 3.4 M4 tracks.

Power
-----

.. csv-table::
   :header: "Workload", "Bench run", "Traffic", "Standard-cell power"
   :delim: |

   full load | ``+test=full_load`` | every stream open with misaligned descriptors at line rate, AXI4 models at the stated latencies | reference
   quarter load | ``+test=quarter_load`` | one stream, misaligned, at a quarter of line rate | at most 40% of full load
   idle | ``+test=idle`` | no open stream, STREAM_STATUS polled over AHB-Lite | at most 15% of full load

At idle only the reset synchronizers, the enable registers of the root gates and the held unit's gate, the descriptor skid buffer's control, the crossings and the fabric domain are clocked.
The control root gate opens for a few cycles on each status read.
At quarter load the three root gates stay open for the whole transfer, because outstanding reads, writes and translations keep their units busy, and the stage gates pass only the edges at which their banks can load.
At least 90% of flip-flops sit behind a clock gate.

An SRAM is enabled only in a cycle in which it is read or written, and the testbench checks this.

.. csv-table::
   :header: "Macros", "Enabled for"
   :delim: |

   ``u_stage_0`` to ``u_stage_3`` | a pair written on an even cycle, an entry read on an odd cycle
   ``u_held_data_lo``, ``u_held_data_hi``, ``u_held_mask`` | a merge read, a write-back, a new tail, a written-out entry
   ``u_desc_cache`` | a row written by the intake, a row read by the splitter
   ``u_ckpt_count`` | the write at a pause, the read at a resume, the read for CKPT_COUNT
   ``u_ckpt_dptr``, ``u_ckpt_poff`` | the write when a fault sets or equals the stop byte, the read for their checkpoint register

Quarter-load estimate
~~~~~~~~~~~~~~~~~~~~~

This subsection is an estimate from the workload power of the signed-off layout without stage gates (commit 33a3115), not a measurement.
Each layout is measured with ``make power``, and the measured figures are in Archivolt-DRU power.

On that layout quarter load took 18.62 mW of standard-cell power and full load 38.61 mW, a ratio of 48.2%.
Registers and logic took 7.94 mW at quarter load, 31% of their full-load figure, and the clock tree took 10.68 of 12.65 mW.
The limit of 40% is 15.44 mW, so with full load unchanged the quarter-load clock tree must fall below 7.5 mW.

The tree is taken in three parts.
The part above the root gates runs in every workload and is taken at its idle figure, 0.79 mW.
The nets below the inferred gates switch only when their registers load, so they are taken to scale like registers and logic, which puts them at 2.84 mW at full load and 0.87 mW at quarter load.
The rest, 9.02 mW at quarter load, is the buffers below the root gates and the clock pins of the inferred gates, which switch on every edge while the roots are open.
With stage gates this part is shared among the register banks by their flip-flops, and each share switches only on the edges that its gate passes.
The flip-flop counts are those of synthesis for each unit, split between the stage-gated banks and the rest by the RTL.
The traffic is one stream of misaligned 4 KB descriptors with an R beat every fourth cycle, about 264 cycles a page.

.. csv-table:: Edges passed at quarter load (estimate)
   :header: "Registers", "Clock", "Flip-flops", "Edges passed", "Reason"
   :delim: |

   R capture and staging control, aligner chunk registers, AR register and credit | read root | 1,002 | all | the root stays open while any read is outstanding
   B capture, run-length tracking, per-stream write counts | write root | 559 | all | the root stays open while any write is outstanding
   stream table state, scheduler, splitter, fault handler, translation request and response registers, descriptor intake, control registers | control root, ungated clock | 2,460 | all | the running stream keeps the control units busy
   chunk queue of read issue | ``u_rd_issue.u_queue_gate`` | 1,248 | all | Read issue is held back by staging credit, so the next translated chunk waits at the translation port with ``chunk_valid`` high. The gate was later narrowed to the current chunk's last burst, which this estimate does not count.
   gather, third and output line registers of read staging | three stage gates | 1,539 | 0.3 | Each beat is stored and read alone, one in four cycles, and 0.3 allows for a second cycle.
   aligner line registers | three stage gates | 2,387 | 0.3 | a source line in four cycles
   write candidate slots, AW and W registers | two stage gates | 2,885 | 0.3 | a full line in four cycles
   held unit | ``u_held_clock_gate`` | 6,250 | 0.05 | One destination line a page is split at a source page boundary. Its first part waits a few cycles in a tail entry for the rest, and every other line is full and goes to write issue.
   chunk table of the translation port | ``u_xlat.u_table_gate`` | 1,592 | 0.1 | three chunks a page, each a few cycles in the splitter, and six responses
   stream table data registers | ``u_stream_table.u_data_gate`` | 1,280 | 0.1 | the same chunk formation and one descriptor a page
   total | | 21,202 | 0.373 |

Weighted by flip-flops, the gates pass 37.3% of the edges, so the 9.02 mW falls to 3.36 mW.
With 0.2 mW allowed for the twelve stage gates and the clock wires to them, the quarter-load clock tree becomes about 5.2 mW, standard-cell power about 13.2 mW and the ratio about 34%, all three estimates.
Full load is taken as unchanged, because at full load the banks load in nearly every cycle.
The estimate rests most on the held unit, and with its gate open in every cycle the ratio would be about 41%.

Power grid
~~~~~~~~~~

Supply comes from bumps on a 50 um pitch at (12.5 + 50 i, 10 + 50 j) um from the die's lower left corner, VDD and VSS alternating as on a checkerboard with VDD at the first, 20 over the block.
Each bump lands on a 25 um square pad, half the pitch.
This offset puts a bump row along the south edge, where the checkpoint macros stand, a bump column over the staging column (x = 162.5) and one beside the held-line mask macro (x = 112.5).

For IR each single-port SRAM counts 4 mW and each two-port SRAM 5 mW on top of its own Liberty power, 48 mW in all.
Full load in the sign-off power run is then 117.4 mW, 87.1 mW of it in the SRAMs (an estimate, since the macros' views are typical only), which is 168 mA on each rail at 0.7 V and 16.8 mA a bump on average.
The limit of 3% at 1.25 times full-load power becomes 2.4% (16.8 mV) at the full-load power that sign-off computes, because a static drop scales with current.

.. csv-table:: Full-load current by region, from the sign-off power run's instances
   :header: "Region", "Power (mW)", "Current (mA)", "Density (uA/um2)"
   :delim: |

   checkpoint macros, three 32x46 two-port | 30.2 | 43.2 | 141 (14.4 mA each on 102 um2)
   staging macros, four 64x256 | 26.8 | 38.3 | 6.2
   held-line macros, two 64x256 and one 64x64 two-port | 23.0 | 32.9 | 6.0 to 61
   descriptor cache | 7.0 | 10.0 | 7.1
   datapath spine cells, x 110.7 to 146.7 | 13.9 | 19.9 | 2.2
   other standard cells | 16.4 | 23.4 | 1.0
   total | 117.4 | 167.7 |

The checkpoint macros are the hot spot: a third of the block's SRAM current on 300 um2.
Each stands on the south edge halfway between a VDD and a VSS bump of the first row (centres at x = 37.5, 87.5 and 137.5), so that each draws on a bump pair of its own, 25 um away, rather than three macros on one pair.

.. csv-table:: Drop budget at full load
   :header: "Part", "Budget (mV)", "Estimate at the worst place (mV)"
   :delim: |

   bump feed, from the pad over the M9 straps under it | 1.0 | under 0.5
   M8 and M9 mesh between pads | 6.0 | 1.7 for the even load, 3 more beside a checkpoint macro
   M5 to M7 straps and their vias from M8 | 5.0 | 3 to 4 in a checkpoint macro's local grid
   M1 and M2 rails, via stacks to M5, macro pins on M4 | 3.0 | 1.3 into a checkpoint macro, 0.4 on the spine's rails
   margin | 1.8 |
   total | 16.8 (2.4%) |

M8 and M9 are as resistive as M7 (0.4 ohm a square in sign-off), so their straps are the widest that the kit allows (2 um) at its least spacing for that width (1 um), VDD and VSS alternating every 3 um.
Each rail then has a third of each layer, 1.2 ohm a square.
A mesh loaded evenly and fed by pads of equivalent radius a, one pad per area A of the rail, drops about I R / 2π (ln(r/a) − 1/2) between pads, with r = √(A/π).
With I = 16.8 mA, A = 5,000 um\ :sup:`2` (r = 40 um) and a = 14 um, that is 1.7 mV.
A checkpoint macro 25 um from each of its bumps adds I R / 2π ln(25/a) from each side, doubled at the die's edge, about 3 mV for its 14.4 mA.
The same sum for one feed point a bump (a = 0.8 um) gives about 20 mV in M8 and M9 alone, which is why the pads are modelled.
Over a checkpoint macro the local grid takes the 14.4 mA down through 9 V7 arrays, 24 V6 and 48 V5 vias (3.2 mV in the cuts), and into the eleven M4 pins through 66 two-cut V4 vias of 11.8 ohm a cut (1.3 mV).
In the spine (2.2 uA/um\ :sup:`2`) a VDD rail carries 1.2 uA a micron, and with M5 every 5.4 um for each net it runs at most 2.7 um to a via stack of 46 ohm, about 0.4 mV in all.

.. csv-table:: Supply straps (width and pitch for each net, in um)
   :header: "Layer", "Core", "Single-port SRAMs", "Two-port SRAMs and 4 um around"
   :delim: |

   M1, M2 | 0.018 rails, 0.54 | | 
   M5 | 0.12, 5.4 | 0.12, 2.7 | 0.12, 1.0
   M6 | 0.288, 10.8 | 0.288, 5.4 | 0.288, 2.0
   M7 | 0.544, 10.8 | 0.544, 5.4 | 0.288, 2.0
   M8, M9 | 2.0, 6.0 | core | core

Every crossing of two straps of one net from M5 up has a via array, with the cut pitches that the kit's spacing rules need above M6.
The core's straps take 7% of the M5 and M6 tracks and 12% of the M7 tracks.
The block's supply pins are its M9 straps.
Sign-off reads 1.80% on VDD and 1.83% on VSS at full load, both at checkpoint macros, and Archivolt-DRU static IR drop gives the map at 1.25 times full load.

Verification
------------

The reference model is a SystemVerilog transaction model of streams, descriptors, pages, faults, errors and the final memory image, and the testbench uses it as its scoreboard.
It checks every destination byte against the ordering rules of the interface specification, accepting either stream's data where the order is free, and checks page requests, checkpoint registers and stream states.
The testbench is written from the interface specification alone.

.. csv-table::
   :header: "Run", "Stimulus and checks"
   :delim: |

   ``+test=full_load`` | every stream with worst-case offsets (such as source 0x020, destination 0x840), AXI4 models at 96 and 100 cycles, printing ``FIGURE page_cycles N`` (at most 66) and records activity for power
   ``+test=full_load +rd_latency=0 +wr_latency=0 +xlat_latency=0`` | the full-load traffic with the read, write and translation models at zero latency, so that a response arrives in the cycle after its request and its capture register must take it at the first edge, run by ``make bench-latency`` on the RTL and on the synthesized and layout netlists
   ``+test=quarter_load``, ``+test=idle`` | the power workloads above, with data and register checks
   ``+test=ordering`` | streams sharing lines, flushes, back-to-back and chained descriptors, four 8-byte descriptors in one line, a full line followed by a partial line of the same address with ``axi_wready`` low, a merged line in the priority queue with another stream's full line behind it, and aligned streams at line rate beside a misaligned one, with each partial last line written within 200 cycles of its last R beat
   ``+test=faults`` | faults on the prefetched source and destination pages of one chunk in both orders, source 0x1000 to destination 0x8020 for 8192 bytes with the source page at 0x2000 faulting, RESUME in every cycle from the fault to the pause, and the five-cycle fault path
   ``+test=prq_backpressure`` | ``prq_ready`` held low through 16 faults and an error
   ``+test=errors`` | R and B error responses in every state, ABORT, error kinds
   ``+test=resets`` | each reset alone and both together, at the minimum length, in mid-traffic, from a random start state, in every cycle of a command and a status read, with the peer models reset by ``core_rst_n``, and an access in the first cycle after each reset ends
   ``+test=registers`` | register map, reset values, unmapped addresses, ERROR responses while the core is in reset, commands on streams out of range
   ``+test=abort_last_chunk`` | ABORT written in each of the 120 cycles after the source translation request of the head descriptor's last chunk (every latency 4 cycles, that request answered after 60), then ENABLE and a new descriptor; the queue must read empty with head ``desc_id`` 0 after ABORTING, and only the new descriptor may be translated, read and written, at 16 and 32 streams
   ``+test=full_load_misaligned`` | every stream kept three unchained 4 KB descriptors ahead, at random source and destination offsets that are misaligned and differ within the line, one descriptor every two cycles on the link, latencies 22, 52 and 39 cycles, with the page figure over about 21,000 cycles held to at most 66.0, at 16 and 32 streams
   ``+test=full_load_near`` | as ``full_load_misaligned`` with source and destination offsets 1 to 63 bytes apart, so that the middle chunk of a page lies inside one line, at 16 and 32 streams
   ``+test=abort_reflush`` | a stream in ERROR with its page request held back by ``prq_ready``, aborted, and its STREAM_STATUS read 24 times, with bit 12 clear in every read after its lines are written
   ``+test=follow_faults``, ``+test=follow_errors`` | translation faults and read errors on the chunks that follow a page cut inside a line, with every pause at the first faulting chunk and every line before a failing source line written, at 16 and 32 streams
   ``+test=follow_abort``, ``+test=follow_disable`` | ABORT and DISABLE swept over the forming and issue of following chunks, at 16 and 32 streams
   ``+test=follow_near`` | following chunks that lie inside one line, with the shared source line read once, at 16 and 32 streams
   ``+test=prio_wait`` | six streams with one 1 MB page-aligned descriptor each at line rate beside a seventh given descriptors of 1 to 40 bytes inside one line, latencies 8, 8 and 4 cycles and ``axi_wready`` low in one cycle of twenty, over 60,000 cycles; no partial line may be written after more than 17 full lines whose R beats came after its own, the 16 cycles at the head of the priority queue and the cycle in which a later line can first reach the candidate queue, at 16 and 32 streams

The runs from ``abort_last_chunk`` on are outside the sign-off bench, which takes twelve runs at most, and ``make bench-repairs`` runs them on the RTL (``make bench-repairs-netlist`` runs ``abort_last_chunk``, ``full_load_misaligned`` and ``abort_reflush`` on the synthesized and layout netlists).

``make model`` checks two Murphi models before the RTL of the fault path and the held lines.
The message model has one stream with two chunks and four tags, faults and responses in any order, a nondeterministic ``prq_ready``, one error, and RESUME and ABORT at any time.
It checks that the checkpoint is the lowest faulted chunk's first byte, that every fault not beyond the stop byte gives one page request and no error is lost, that a resume takes effect only after the pause, and that nothing deadlocks.
The pipeline model has two streams, two lines of two bytes, the input queue, the entries, the merge register, the priority queue, the candidate queue and the AW and W registers, with a nondeterministic ``axi_wready`` and the priority wait cut to two cycles.
It checks the memory image against the ordering rules, that no write passes an earlier write to its line, that every held line is eventually written, and that nothing deadlocks.
Each model must finish within five minutes, and what it leaves out is recorded here with its results.
Each counterexample becomes a bench case.

A four-state reset simulation checks that no control output is unknown after reset, a scan shift simulation passes a pattern through every chain, and the reset runs are repeated on the netlist from random start states.
The flow runs that cover the plan are the timing of the placed design at SS with the worst paths through the match, the global route congestion map, and sign-off IR with bump sources at 1.25 times full load.
