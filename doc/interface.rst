Archivolt-DRU interface
=======================

This is the contract of the ``dru`` block at its ports and registers.
A testbench can be written from it alone.
Times are in cycles of the clock that the interface runs on.

Ports
-----

Every output is driven from a flip-flop.
Every valid/ready interface follows the usual rule: a transfer happens in a cycle in which both valid and ready are high, and a valid, once high, stays high with stable data until the transfer.

.. list-table::
   :header-rows: 1

   * - Interface
     - Signals
     - Clock
     - Direction
   * - Clocks and resets
     - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``
     - own
     - in
   * - Descriptor link
     - ``desc_valid``, ``desc_ready``, ``desc_data[255:0]``
     - core
     - in
   * - AXI4 read
     - ``axi_ar*`` (addr 52, len 8, size 3, burst 2, id 4, cache 4, prot 3), ``axi_r*`` (data 512, resp 2, last, id 4)
     - core
     - master
   * - AXI4 write
     - ``axi_aw*`` (as AR), ``axi_w*`` (data 512, strb 64, last), ``axi_b*`` (resp 2, id 4)
     - core
     - master
   * - Translation request
     - ``xlat_req_valid``, ``xlat_req_ready``, ``xlat_req_vpn[51:0]``, ``xlat_req_write``, ``xlat_req_tag[3:0]``
     - core
     - out
   * - Translation response
     - ``xlat_rsp_valid``, ``xlat_rsp_ready``, ``xlat_rsp_tag[3:0]``, ``xlat_rsp_ppn[39:0]``, ``xlat_rsp_fault``
     - core
     - in
   * - Page request
     - ``prq_valid``, ``prq_ready``, ``prq_data[127:0]``
     - core
     - out
   * - AHB-Lite slave
     - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - fabric
     - slave
   * - Scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - both
     - in, out

The parameter ``NUM_STREAMS`` sets the number of streams.
Stream numbers run from 0 to ``NUM_STREAMS`` - 1.

Descriptors
-----------

A descriptor moves ``length`` bytes from the source virtual address to the destination virtual address for one stream.
Virtual addresses are 64 bits wide and are translated in 4 KB pages.

.. list-table::
   :header-rows: 1

   * - Bits of ``desc_data``
     - Field
     - Meaning
   * - 63:0
     - ``src_va``
     - source virtual byte address
   * - 127:64
     - ``dst_va``
     - destination virtual byte address
   * - 159:128
     - ``length``
     - bytes to move (0 moves nothing and leaves held lines as they are, but the descriptor is queued and completes when it reaches the head of its stream's queue while the stream runs)
   * - 164:160
     - ``stream``
     - stream number
   * - 165
     - ``chain``
     - the next descriptor of this stream starts at the destination byte after this one's last byte
   * - 191:176
     - ``desc_id``
     - firmware's tag, returned in page requests and checkpoints
   * - others
     - reserved
     - ignored

Each stream queues up to four descriptors and runs them in order.
The link enters a two-entry skid buffer, and ``desc_ready`` is low while the buffer is full.
The descriptor at the head of the buffer waits while its stream's queue is full, so that one full stream holds the link after at most two more descriptors.
A descriptor whose stream number is ``NUM_STREAMS`` or more is consumed and dropped, and sets the sticky bit ``bad_desc`` of CORE_STATUS.
A stream runs its queued descriptors only while it is enabled.
A page must keep its translation while a descriptor that uses it is queued or running, and while a held line lies in it, because the block keeps the physical addresses of its chunks and held lines, and FLUSH writes such a line.

Data movement
-------------

The block cuts each descriptor into chunks at every 4 KB boundary of the source and of the destination.
Each chunk needs a source and a destination translation.
Responses may return in any order, and ``xlat_rsp_tag`` names the request.
A dropped chunk still sends the translation requests that it has not sent, and after an error or an ABORT their responses are ignored.
Translations for a stream are requested only for its head descriptor, and at most one chunk ahead of the chunk that the stream is issuing.
A chunk that ends at a page end of one side inside a line of the other side, and does not end its descriptor, is normally followed at once by the next chunk of the descriptor, and the translations of that following chunk can be requested two chunks ahead.
Reads are bursts of 1 to 16 beats (``arsize`` 6, ``arburst`` INCR) at line-aligned addresses that never cross a 4 KB boundary.
Writes are single beats (``awlen`` 0, ``awsize`` 6, ``wlast`` 1) of one 64-byte line, with ``wstrb`` naming the bytes written.
Every AXI4 transaction uses ID 0, ``cache`` 4'b0011 and ``prot`` 3'b000.
``axi_rready`` and ``axi_bready`` are high whenever the core is out of reset, since a read is issued only after staging space for its whole burst is reserved.

Line rate is one 64-byte line per core cycle.
It holds for a read latency (AR handshake to first R beat) of up to 96 core cycles, a write latency (W handshake to B) of up to 100 core cycles and a translation latency (request handshake to response) of up to 64 core cycles, with ``axi_arready``, ``axi_awready``, ``axi_wready`` and ``xlat_req_ready`` high.
A 4 KB page then takes at most 66 core cycles, the specification's limit.
A page spans at most 65 source lines and 65 destination lines, and a line that a chunk shares with its following chunk is normally read once and passes the aligner once, so an unchained misaligned page takes at most 65 R beats and 65 aligner cycles.
This holds for a following chunk that lies in the shared line alone too, as on a page whose source and destination offsets lie within 64 bytes of each other.
A shared source line is read again only where read issue takes another chunk between the two chunks. A shared destination line passes the aligner in two parts where the following chunk is not next in the aligner's chunk queue when the chunk's last source line is taken, where the chunk's bytes in that line do not start at its first byte, and where it is the last line of its descriptor.

Within one stream, each destination byte is written with the data of its source byte.
A line that is only partly covered by a chunk (its first or last line) is written with strobes, or completed with the bytes of the next chunk of the same stream first, by a join in the aligner or by a held line and a merge.
Bytes outside the descriptors are never written.

Held partial lines
~~~~~~~~~~~~~~~~~~

A destination line that a chunk and its following chunk share is normally joined in the aligner and written whole, as one full line.
Otherwise the partial last line of a chunk is held while its descriptor continues, or when the descriptor has ``chain`` set.
The next chunk of the stream completes it, and the block writes it as one full line.
A held line is written with its strobes when its stream ends a descriptor without ``chain``, when the stream pauses at a fault, when firmware flushes or aborts the stream, when another stream's line, or a line of the same stream that does not continue it, falls on the same address, or when the stream's next chunk does not start at the held address.

Order of writes to one line
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each line of a destination is written in the order of the descriptors that cover it, stream by stream, and within a stream in byte order.
Where two streams write the same bytes, memory ends with the data of the stream whose line left the aligner later.
The testbench may take that order as the order in which the two descriptors were accepted, as long as the second descriptor is accepted after the first descriptor's last chunk was issued (which is before that chunk's first read burst, and STREAM_STATUS then shows its queue empty); with overlapping timing the order between streams is free, but each byte holds the data of one of them.
A write to a line never passes an earlier write to the same line, whether that earlier write is full, partial, held or merged.

Faults
------

A translation response with ``xlat_rsp_fault`` set marks its page.
The stream's stop byte becomes the lower of its present stop byte and the first byte of the chunk that needed the page.
A fault on a chunk that starts beyond the present stop byte raises no page request; its page is translated again after resume.
Every other fault raises one page request.
A chunk that is dropped at the stop byte can still have a response outstanding for its other page.
If that response faults before the stream pauses, it equals the stop byte and raises a page request like any other fault.
Once the stream has paused, taken an error or been aborted, such a fault raises no page request, even after the stream has started to run again.
A fault of a stream that is IDLE, PAUSED, ERROR or ABORTING raises none either.
The stream goes on issuing the chunks before its stop byte.
Chunks at or after it are dropped.
When every chunk before the stop byte has been read and has left the aligner, the stream enters STOPPING and writes its held lines with their strobes, and once all its writes have completed it is paused and CKPT_COUNT is written.

With no other page request waiting and ``prq_ready`` high, the page request is valid at the port in the fifth cycle after the faulting response's transfer at the latest, counting the transfer's cycle as cycle 0.

Page request format
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``prq_data``
     - Field
     - Meaning
   * - 63:0
     - ``address``
     - a fault: the virtual address of the page (bits 11:0 zero); an error: zero
   * - 68:64
     - ``stream``
     - stream number
   * - 69
     - ``write``
     - a fault: the destination page faulted; an error: 0
   * - 71:70
     - ``kind``
     - 0 translation fault, 1 read error, 2 write error
   * - 87:72
     - ``desc_id``
     - the head descriptor's tag
   * - 119:88
     - ``offset``
     - a fault: the byte offset in the descriptor of the chunk that needed the page; an error: zero
   * - 127:120
     - reserved
     - zero

Faults are sent in the order in which they arrived.
The output takes the fault queue and the pending errors in turn, so none is lost while ``prq_ready`` is low.

Errors
~~~~~~

An R or B response other than OKAY stops the stream that the transfer belongs to.
The stream's state becomes ERROR, its error kind is recorded, and one page request of that kind is sent.
Writes already in flight complete, and the stream's held lines stay held until firmware ends the error with ABORT, which writes them.
The destination bytes of the stream from the failing line onwards are undefined.
The ``desc_id`` of an error's page request is the head ``desc_id`` that STREAM_STATUS would show when the request is sent, or, while the queue is empty, that of its last head descriptor.

Resume
~~~~~~

Firmware services the fault and writes RESUME for the stream.
RESUME is held pending until the stream is paused with all its writes before the stop byte completed.
It then takes effect: the stream continues at its checkpointed byte and its stop byte is cleared.
A RESUME for a stream that has neither a stop byte nor a pending resume is dropped.

Control registers
-----------------

The AHB-Lite slave decodes ``ahb_haddr[7:2]`` and ignores ``ahb_haddr[1:0]`` and ``ahb_hsize``, so every access is a 32-bit word and a narrow write writes the whole word.
Fabric registers, reads of CMD, writes to read-only registers and accesses to unmapped offsets complete after exactly one wait state.
Registers marked core are read from the core clock domain; the transfer waits with ``ahb_hreadyout`` low until the data returns.
A CMD write also waits until the core has taken the command.
If the core domain is in reset, a core register read or a CMD write ends with an ERROR response (two cycles, ``ahb_hresp`` 1).
Unmapped offsets read as zero and ignore writes, and read-only registers ignore writes.
Bits that the table does not list read as zero, and a read of CMD returns zero.
STREAM_STATUS and the checkpoint registers read zero while STREAM_SEL holds ``NUM_STREAMS`` or more.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Contents
   * - 0x00
     - ID
     - RO
     - fabric
     - 0x44525531
   * - 0x04
     - CMD
     - WO
     - core
     - [2:0] op (1 ENABLE, 2 DISABLE, 3 RESUME, 4 FLUSH, 5 ABORT), [12:8] stream
   * - 0x08
     - SCRATCH
     - RW
     - fabric
     - 32 bits, reset 0
   * - 0x10
     - STREAM_SEL
     - RW
     - fabric
     - [4:0] stream whose status and checkpoint the next reads return, reset 0
   * - 0x14
     - STREAM_STATUS
     - RO
     - core
     - [2:0] state, [5:3] queued descriptors, [6] enabled, [7] error, [9:8] error kind, [10] resume pending, [11] stop byte set, [12] writes outstanding or lines held, [31:16] head ``desc_id``
   * - 0x18
     - CKPT_COUNT
     - RO
     - core
     - completed bytes of the head descriptor at the last pause
   * - 0x1C
     - CKPT_DPTR
     - RO
     - core
     - [15:0] ``desc_id`` of the paused descriptor, [17:16] its queue slot
   * - 0x20
     - CKPT_POFF
     - RO
     - core
     - [11:0] source page offset of the checkpointed byte, [23:12] destination page offset, [24] source page faulted, [25] destination page faulted
   * - 0x24
     - CORE_STATUS
     - RO
     - core
     - [0] busy (a stream has queued descriptors while enabled and in RUN, chunks in translation or in flight, writes outstanding or lines held, or is STOPPING or ABORTING), [1] ``bad_desc`` (sticky), [15:8] ``NUM_STREAMS``

Stream states in STREAM_STATUS: 0 IDLE, 1 RUN, 2 STOPPING, 3 PAUSED, 4 ERROR, 5 ABORTING.
A stream is IDLE after reset and after an ABORT, and RUN from the next ENABLE, whether or not it has a descriptor.
After a fault it reads RUN with bit 11 set until every chunk before the stop byte has been read and has passed the aligner, and then STOPPING while its held lines and writes drain.
The error kind uses the page request encoding (1 read, 2 write).
The head ``desc_id`` reads zero while the stream's queue is empty.
When a descriptor leaves the queue with others behind it, the head ``desc_id`` keeps its tag until the scheduler next picks the stream.
The queue slot counts descriptors accepted for the stream since reset, modulo 4.
The checkpoint registers of a stream are undefined until its first fault.
CKPT_DPTR and CKPT_POFF are written when a fault sets or equals the stop byte, and CKPT_COUNT when the stream pauses.

Commands
~~~~~~~~

ENABLE lets the scheduler run the stream's descriptors.
DISABLE stops the scheduler from picking the stream and changes only the enabled bit, and chunks already formed, at most three, are still issued and complete.
FLUSH writes the stream's held lines with their strobes and leaves it running.
ABORT discards the stream's queued descriptors, lets its issued chunks complete, writes its held lines, clears its stop byte, pending resume and error, and disables it.
The stream reads ABORTING until all of this is done and its error page request, if it has one, has been transferred, and for as long as ``prq_valid`` offers a page request of the stream.
It is then IDLE, or RUN if it is enabled then.
Descriptors that enter the stream's queue after the ABORT took effect, those waiting in the skid buffer included, are kept.
Fault page requests of the stream that wait in the fault queue behind another stream's request can still be sent after ABORTING has ended, and their ``desc_id`` identifies them.
ABORT wins over a pending RESUME.
A command that names a stream of ``NUM_STREAMS`` or more is ignored.
An error response for a stream already in ERROR or ABORTING records nothing more and raises no page request.
Every stream is disabled after reset.

Resets
------

Each reset is asynchronous at its port and synchronized in its own domain.
Each domain also takes a synchronized copy of the other's reset, and either reset clears both ends of every handshake between the domains.
``core_rst_n`` resets the core domain and is also the reset of the peers of every core interface (descriptor link, translation port, page request link, AXI4), which drop their outstanding transfers with it.
``fabric_rst_n`` resets the control registers; the core keeps running.
A command cut off by ``fabric_rst_n`` takes effect if the core had taken it before the reset reached the core side of the handshake, and is lost otherwise; a status read in progress is abandoned.
Each reset must be held low for at least 16 cycles of ``core_clk`` and 16 cycles of ``fabric_clk``.
From the fourth rising edge of its clock after a reset input falls until that domain's synchronized reset ends, ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``, ``xlat_req_valid``, ``prq_valid`` and the domain's other ready outputs are low, and ``axi_rready``, ``axi_bready`` and ``xlat_rsp_ready`` are low from the fifth.
Those three are registers behind a clock gate that is closed while their unit is idle, and its enable register takes the synchronized reset one edge before the gate passes it.
A core register access that starts within four core and four fabric cycles after ``core_rst_n`` rises may end with OKAY or ERROR.
An AHB transfer that starts in the first cycle after ``fabric_rst_n`` rises waits with ``ahb_hreadyout`` low and then completes.
