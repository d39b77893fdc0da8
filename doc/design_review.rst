Archivolt-DRU design review
===========================

The plan of Archivolt-DRU was reviewed before design work by working concrete cases through it, and again after it was changed.
Each row gives a failing case that was shown, its severity, the change made to the specification, and the run that covers it.
Rows R1 to R13 are from the first review, rows S1 to S5 from the second, rows T1 to T4 from the review of the first full sign-off, rows U1 to U5 from the review of the stage clock gates that were added to meet the quarter-load power limit, rows DR19 to DR23 from the review of the scan chains that follow the clock tree in release 1.2, and rows DR24 to DR28 from the review of the clock trees balanced at the SRAMs and between gates in release 1.3.
The last column gives the result of the covering run on the design as it stands.

.. csv-table::
   :header: "Id", "Failing case", "Severity", "Fix", "Covered by", "Status"
   :widths: 4, 34, 6, 28, 20, 8
   :delim: |

   R1 | Throughput. Source offset 0x020 and destination 0x840 cut a 4 KB page into chunks of 32, 33 and 1 source lines, 66 R beats for 64 lines. With the merge charged to the same spare cycles, beats paired only within a burst and reads only on odd cycles, a page took 68 cycles or more. | high | A page is budgeted as its R beats. Beats pair across bursts, staging has a third output register, partial lines wait in a four-line queue, and merged lines use free write-port cycles. A source line that a chunk shares with its following chunk is read once, so this page takes 65 R beats. | ``+test=full_load`` with worst-case offsets, ``bench_page_cycles`` at most 66 | passes, 65.00 cycles and 65 R beats a page on the RTL
   R2 | Ordering between streams. Stream A holds bytes 0 to 31 of line L, and stream B's descriptor end writes bytes 0 to 15 of L unchecked, so A's later merge overwrites newer bytes. B's full line waiting on A's entry while A's merge waits for the candidate register deadlocks, and within a stream a second descriptor's full line passed the first's pending first-line write. | high | At most one entry holds a line, and a partial line at another entry's address writes that entry out first. The match covers every line that the held unit holds or has yet to write, and merged and written-out lines leave through the priority queue. | held-line model with two streams on one line, ``+test=ordering`` | passes
   R3 | Staging credit. Reserving 64 lines per burst kept line rate only up to a read latency of about 60 cycles, and at 100 a page took 84 cycles. Single-line writes needed a tracking entry each, which was not counted. | high | Bursts of at most 16 beats with credit counted in lines, run-length tracking of 128 outstanding writes, and both latencies stated in Archivolt-DRU interface. | ``+test=full_load`` with AXI4 models at 96 and 100 cycles | passes
   R4 | Fault on a prefetched page. A fault on the page fetched ahead paused the stream before its earlier chunks issued, and the checkpoint skipped bytes 2K to 4K. With faults on both the source and the destination page, neither the first nor the last fault gave the right checkpoint. | high | A fault ahead only marks its page. Each fault can only lower the stream's stop byte, the stream pauses when it reaches it, and only the head descriptor is translated ahead. | fault model, ``+test=faults`` with faults on both sides of one chunk in both orders | passes
   R5 | Held first line. A chained stream's partial first line at 0x1020 stayed held until a descriptor ended without ``chain``, while the completed count ran past it. Four contiguous 8-byte descriptors in one line freed no queue slot and stopped the shared link. | medium | A partial first line that no tail of its stream holds is written at once with strobes. A queue slot is freed when its descriptor's last chunk issues. | ``+test=ordering`` with a chained stream and four 8-byte descriptors in one line | passes
   R6 | Reset behind clock gates. Registers reset synchronously, but their gates were enabled by registers that power up closed, so held valid bits and staging credit kept random values. | high | The synchronized reset is part of every clock gate's enable, and the minimum reset length counts the root enable register. | ``make check-reset-x`` (four states), ``+test=resets``, sign-off gate-level simulation from random starts | passes, also gate-level simulation from random starts
   R7 | Crossing handshakes. A core reset during ABORT left the fabric toggle at 1 and the core's at 0, and after reset the core saw a second ABORT that killed a new stream. A fabric reset after the acknowledge replayed the last command. | high | Each domain takes a synchronized copy of the other's reset, either reset clears both ends of every handshake, and a pending core transfer ends with ERROR. | ``+test=reset_sweep`` in every cycle of a command and a status read, each reset alone and both; the crossing configuration of the fault model | passes
   R8 | Page request overflow. Sixteen faults fill the queue while ``prq_ready`` is low, an R error then finds no entry and is lost, and a reused tag could bring a seventeenth fault. | high | One fault queue entry per tag, a faulted tag freed only when its request has left, and pending-error bits per stream taken in turn with the queue. | ``+test=prq_backpressure`` | passes
   R9 | Peers and first access after reset. A core reset alone left translations, reads and writes outstanding at the peers, whose late responses matched new tags, staging slots and B tracking. The first AHB write after ``fabric_rst_n`` rose was lost. | high | ``core_rst_n`` is also the reset of every core interface's peer. The AHB address phase is captured without reset and completes once the reset has ended. | ``+test=resets`` with the peer models reset by ``core_rst_n``, an access in the first cycle after each reset | passes
   R10 | IR at two-port macros. A 32x46 two-port macro draws 5 mW on 102 um2, and under a stock strap pitch its pins drop 17 to 21 mV against 21 mV at 1.25 times full load. | high | A dense local grid over each two-port macro and 5 um around it, with stacked vias to M8. | sign-off ``ir`` with bump sources, ``make ir-map`` at 1.25 times full load | passes after the grid of ``ir-1``, 1.80% and 1.84% against 2.4%
   R11 | Wires over a macro column. About 1,730 R, W and match wires had to cross a 140 um macro column on M6 alone, at 74 to 81% of its tracks. | medium | The staging macros stand in one column on the east edge and the held-line macros in the northern half, so the buses cross the southern half on M2, M4 and M6. | global route congestion map at the trial placement | passes, no overflow
   R12 | Size. The unit estimates left out the write and priority queues, the fault queue, skid buffers and hold buffers, about 56,000 cells and 21,000 flip-flops at 32 streams. | medium | The estimates include them, about 59,000 cells at 32 streams, and ``NUM_STREAMS`` is set from the first synthesis nearest 50,000 cells. | first synthesis at two settings of ``NUM_STREAMS``, kept with the runs | 67,284 cells at 16 streams, 35% over, open
   R13 | Match timing. The one-cycle match is about 500 ps at SS, and a stall that also stopped the aligner came to 906 to 954 ps against 943. | medium | The stall drives only the head of the candidate queue and the AW and W registers, the aligner stops on registered almost-full flags, and the comparators may use SLVT. | placed timing at SS with the worst paths through the match | passes, +21.3 ps at sign-off (``record-1``)
   S1 | Age. Stream 5 writes a full line X and then 8 bytes of X while ``axi_wready`` is low. The match ignored age, so the newer partial line was written before the older full line. | high | A partial line entering the held input queue waits for the older lines at its address in the candidate queue and the AW and W registers, and is left out of their match. | pipeline model, ``+test=ordering`` with this case | passes
   S2 | Priority queue overtaken. A merged line waiting in the priority queue was outside the match, so another stream's full line at its address could be written first. | high | The match also covers the merge register and both priority lines, a hit drains the priority queue up to the matching line, and a partial first line written at once goes through the priority queue. | pipeline model, ``+test=ordering`` with this case | passes
   S3 | Resume waiting on its own tail. Source 0x1000, destination 0x8020, 8192 bytes, with the source page at 0x2000 faulting. The stop byte is 4096, the stream holds bytes 0 to 31 of line 0x9000, its writes never complete, and the resume never takes effect. | high | A stream pausing at its stop byte writes out its held lines with strobes. After the resume the first line at 0x9000 is written at once with the other 32 bytes. | message model, ``+test=faults`` with this case | model passes
   S4 | Early resume. A RESUME that arrived before the stream had paused could restart it at a stale checkpoint and skip data, or be lost. | high | RESUME is held pending until the stream is paused and every write before its stop byte has completed. | message model, ``+test=faults`` with RESUME in every cycle from the fault to the pause | passes
   S5 | Starved priority queue. Aligned traffic offers a candidate line every cycle, so merged and written-out lines never got the write port and a pausing or aborting stream never drained. | high | The line at the head of the priority queue takes the write port after waiting 16 cycles there, so any priority line is written within 33 cycles. The candidate queue has five lines, so that these takes do not stop the aligner at full load. | ``+test=ordering`` with aligned streams at line rate beside a misaligned one, ``+test=prio_wait``, pipeline model with the wait cut to two cycles | model passes, ``prio_wait`` passes with at most 17 later lines written ahead of a priority line against 17
   T1 | SRAM enables. The specification says that the testbench checks that no SRAM is enabled in a cycle without an access, but the testbench had no such check, so an enable left high in idle would have passed every run. | medium | The macro models count every enabled edge as a read or a write by instance, ``+test=idle`` and ``+test=quarter_load`` print the counts of all eleven macros, and idle fails on any enable after reset. RTL assertions hold each enable to an access and each read to a stage that takes its data. | ``+test=idle``, ``+test=quarter_load``, ``make sram-enable-case`` | passes, no macro enabled in idle
   T2 | IR map. The own IR map at 1.25 times full load came from a grid model of its own with 10 um bumps and showed about half the drop of the sign-off run on the same grid (4.98% against 9.63% at full load). | medium | The map scales the sign-off run's drop data by 1.25 and fails without it. | ``make ir-map`` after the sign-off run | passes, 2.25% and 2.30% against 3%
   T3 | Workload power without a clock tree. The ratios of 1.4% and 29.4% were measured on the placed netlist with ideal clocks. On the routed netlist the tree below the root gates switches at the full clock rate at quarter load, 9.8 of 17.6 mW, and the quarter-load ratio is 47.4% against 40%. | high | Workload power is measured on the routed netlist with extracted parasitics and the tree, shown apart. Release 1.1 leaves the root enables as they are and adds stage gates below them (U5). | ``make power`` on the final stage | passes, 33.2% in release 1.1
   T4 | Abort drain. An ABORT whose last line leaves the aligner 3 to 6 cycles after the command let the stream read IDLE one cycle before that line was written, because the drain counted the stream's chunks before its write-busy flag showed the line. | high | See the RTL freeze record. | ``+test=errors``, abort sweep over every stream | passes
   U1 | Ready registers after reset. Reset falls after edge r, and the registers that leave reset by loading 1 (``rready`` in read staging, the run flag behind ``axi_bready``, ``xlat_rsp_ready``, ``cmd_ready``) need edge r+1. A stage gate whose enable register is ORed with the reset only at the gate is closed at that edge, so ``axi_rready`` stays low and the block stops. | high | The enable registers of the root gates and of the held unit's gate are loaded with the synchronized reset, so these gates also pass the first edge after reset. The other stage gates clock only data banks without reset, and their valids stay on the root clocks. | ``+test=resets`` and ``+test=reset_sweep``, where the port checker reports ``axi_rready`` low out of reset, and ``make check-reset-x`` | passes on RTL and on the synthesized and final netlists
   U2 | Response one cycle after its request. A write issued at edge i completes AW and W at i+1 and its B response comes in that cycle. A capture gate enabled by a register of the outstanding count is closed at i+2, so B is transferred at the port but not loaded, and the write never retires. Reads and translations fail in the same way. | medium | The capture registers of R, B and translation responses stay on the root gates, whose enables open from the request itself (a burst in the AR register with its credit taken, the AW and W registers, the translation request register) and hold while any request is outstanding. | ``make bench-latency``, which runs ``+test=full_load +rd_latency=0 +wr_latency=0 +xlat_latency=0`` on the RTL and on the synthesized and layout netlists; at full load the aligner keeps every root gate open, so this run would not show a capture gate that closes one edge early | passes on RTL and both netlists
   U3 | Enables one edge late. A fault response taken at edge 1 sets the fault handler's input valid, and an enable register loaded from that valid opens the gate at edge 3, so the stop byte check is missed, no page request leaves and the faulted tag is never freed. A one-cycle status pulse and a RESUME taken under the root's enable are lost in the same way. | high | The gate of each data bank opens from the valid of the stage before its load, a flip-flop output, so it passes the edge at which the bank loads, and the held unit's gate opens at once on ``part_valid`` and ``flush_valid``. The fault handler and the stream table's control registers stay on the control root. Every ready between groups is ANDed with the enable of the receiving gate (``flush_ready`` with the held unit's). | ``+test=faults`` (fault path within five cycles), ``+test=registers``, ``+test=resets`` with commands in every cycle | passes on RTL and both netlists, fault path 4 cycles
   U4 | Level inputs not watched. A stream in STOPPING waits for ``wr_busy`` to fall, which no valid announces. With its gate closed the stream never pauses, CKPT_COUNT is not written and RESUME stays pending, and ABORTING never ends in the same way. | medium to high | Units that wait for a level run on clocks that stay open while the wait can end. The stream table's busy flag, which holds the control root open, is set while a stream has ``wr_busy`` set, a resume ready, or is in STOPPING or ABORTING. Write issue's registered ``wr_busy`` is on the write root, and a line in the held input queue waiting for older lines keeps the held unit's gate open. | ``+test=faults``, ``+test=errors``, ``+test=prq_backpressure`` | passes on RTL and both netlists
   U5 | Power estimate. An estimate that let every stage close three cycles in four gave a quarter-load ratio of about 33%. At quarter load R capture, B capture and the staging read stay open in most cycles (about 24 beats and 25 writes outstanding at the stated latencies, four edges per staging line), about a quarter of the flip-flops, and the recomputed ratio is about 37%. | low | The estimate counts every register bank by the edges that its gate passes at quarter load, about 34% (Archivolt-DRU specification, section Power). Valid bits are split from the data banks, so that a bank's gate opens only when it can load, and the held unit, the largest unit, has its own gate. | ``make power`` on the final layout after each attempt, with the power attempt records in runs/ | passes, 33.4% after attempt 1 and 33.2% after attempt 2, the layout of release 1.1
   DR19 | Latch after a first stage. The synchronizers hang on the ungated tree, so the link that leaves their group steps between trees, and a lockup latch there would take its D from a first stage such as ``u_core_reset_sync.stage1``. ``scan_en`` hides SI but not a latch's D, so the first stage would feed its second stage and a latch, and sign-off's crossing rule (every stage but the last feeds the next flip-flop only) fails. | high | A synchronizer's stages stay adjacent in their chain, first before second, on one leaf net. No latch follows any register at the end of a crossing, no chain ends on one, and the stitching stops with an error where a latch would follow a first stage. | ``signoff run --only crossings,structure`` on the restitched layout, ``make scan-stitch-case`` (the tree stage with a hold aim that no link meets stops before a latch follows a first stage), the chain check's first-stage rule on the final layout and its cases | passes: crossings 8 of 8 and structure with 129 listed latches in ``record-4``; the stitching stops on its case; six synchronizer pairs adjacent on one leaf in the final layout
   DR20 | Restitch after the tree's hold repair. The tree stage repairs hold twice before it saves its database, and in release 1.0 it made 2,329 of 3,282 hold cells, most on scan links. A restitch after it leaves those cells on QN nets with no load, still counted, and the hold cell count files them as register paths. | medium | The order is made inside the tree stage after the tree and its SRAM clock buffers and before any hold repair. | ``make hold-cells`` on the tree stage and the final layout, with a kind for cells that reach no end, which fails unless it is zero, and its case with a dangling delay cell | passes: 1,249 hold cells at the tree stage and 1,567 on the final layout, none without an end; 14 on scan links
   DR21 | Aim over every end. At the AXI4 read data ends the ECO read at least 14 ps where sign-off read -6.6 ps, a 21 ps gap from the port budgets' mean-arrival reference, so an aim taken over every end would be about 22 ps and pad every scan link. Elsewhere the gap moved from 4.05 to 5.2 ps between layouts, so the worst plus 1 ps from one layout fails on the next, and 1 ps is below the few picoseconds that the integration notes give the top. | medium-high | The gap is measured at register, SRAM and scan ends near the aim, each corner timed alone, on two layouts, and its cause is fixed: the layout tool's own extraction read 6 to 17% more capacitance net by net, and the routed and final parasitics are now extracted as sign-off extracts them. The aim is the worst remaining gap plus at least 1 ps, never below 2 ps. Input port ends keep their own lists, each mode and corner alone, and their own aim. | table of slack per end, flow against sign-off, on two layouts (run record "Hold correlation of the ECO stage with sign-off"), ``signoff run --only slack`` | passes: worst difference 0.80 ps on four layouts of two routings, aim 2 ps; sign-off hold +1.8 ps at FF and +4.8 ps at SS
   DR22 | Order by early arrival. Hold takes the capture clock late and the launch early, and with 5% on the unshared tree two root trees of equal early arrival still cost a link about 17 ps, stage gates 7 to 12 ps and leaves of one stage gate 3 to 4 ps, against about 15 ps that a link covers. An order judged on early arrivals leaves root boundaries failing and many leaf links under the aim, nearer 1,000 scan-link cells. | medium | The order prices each step between leaves by its estimated hold with the late capture and the pessimism removed at the last common tree cell, each link is then judged by the timer's hold slack at ``shift`` FF and SS, and latches take the links that still miss. | count of scan inputs under the latch aim after the restitch, split into links within a leaf, between leaves and between gates, in the tree stage's log and the run records | passes: after the restitch 0 links within a leaf, 58 between leaves and 71 between gates under 6 ps, each given a latch; 14 scan-link hold cells on the final layout
   DR23 | Chain checks and latches. The floorplan check in CI and the netlist scan check followed a link only through buffers and inverters, so a latch read as a broken or forked chain, and with latches added after the tree CI checked chains that the flow later replaces while the final order was checked only outside CI. | low | Both checks pass a latch from D to Q without counting it as a bit. The chain check with balance and the first-stage rule runs on the tree stage and the final layout in ``make signoff``, and its hand-written cases run in CI. | ``make check-chain-cases`` (chains cut just after a latch), ``make check-scan-latch-case`` (the final netlist with the first latch's output left open), ``make check-chains check-scan`` on the final layout | passes: each case fails as it must, and the final layout's 16 chains with 129 latches pass the chain check and shift
   DR24 | Register bar out of reach. The hold cell count walked back through hold cells only, so a cell behind an input port's buffer was filed as a register path: about 100 of a trial's 140 register cells at the tree stage. A further 180 appeared after the tree stage at crossings that miss only once routed (the aligner's output into the held-line queue, the read root into the aligner's input), since the aligner's output tree came 8.6 ps earlier and its input tree 3.1 ps later after routing; with two tree means 0.4 ps apart, ``u_held.queue_mask[154]`` still missed by 13.2 ps from about 15 ps of leaf skew. | high | The count walks back through buffers as well, and release 1.2 is recounted (674 port, 720 SRAM, 2 scan, 171 register cells). The bars are on the corrected kinds. Launch delays are made where the launching gate's registers miss hold, and the tree report lists the register hold ends under 10 ps by the gate trees of launch and capture, with their routed skew. | ``make hold-cells`` with the corrected kinds on release 1.2's final netlist and on the tree stage and final layout of each attempt of release 1.3; ``make hold-cells-port-case`` (a cell behind an input buffer) | passes for the register bar: 116 register cells on the final layout of release 1.3 (bar 150), 38 at its tree stage; the aligner's output into the held-line queue keeps the most ends under 10 ps (336, worst +2.4 ps, skew 37.3 ps)
   DR25 | Clock reference moved. Raising the early trees to the late ones (184 to 201 ps at FF) would move the mean arrival over 20,510 flip-flops from 189.3 to about 198 to 201 ps at FF and from 376 to about 394 to 400 ps at SS, and a top balanced to the integration notes would see every output 18 to 24 ps late. | medium | Tree means are not balanced. Launch delays are taken worst miss first while they move the mean by at most 0.3 ps at SS. The mean arrival is held within 3 ps of release 1.2's, and the integration notes and views give the new insertion, skew and latches. | block mean in the tree report of the tree stage and final layout, per attempt in the run records; ``make handoff`` models against the flat block | passes on the final layout of release 1.3: 376.4 ps late at SS and 190.3 ps early at FF (release 1.2: 375.3 and 189.7); **missed** on release 1.4, whose tree for a new netlist gives 349.9 and 176.1 ps (``clock-reference`` in ``signoff/pending``)
   DR26 | Port registers lose their lead. Input delays count from the register nearest the mean arrival; moving the roots' own registers to the mean would take 3 to 7 ps from every ``axi_b*``, ``desc_*`` and ``xlat_rsp_*`` input hold end, and a trial's port cells rose from 443 to 473, untraced. | medium | No launch delay at a gate that clocks input port registers; an SRAM move that shifts a port register group's mean by more than 0.5 ps at the tree stage has its feed drivers resized or is taken back (the descriptor cache stays at the leaf level). The trial's extra port cells were traced to the descriptor intake registers (48 more port-cell ends there, none behind a delayed gate): its descriptor cache buffer, fed a level up with its wire, delayed the net above them. | port group offsets in the tree report and the run records; port cells by corrected kind against release 1.2's recount | fails: the groups' offsets on the final layout differ from release 1.2's by up to 2.9 ps (descriptor intake, late at SS) and 1.4 ps (early at FF), against 1 ps, although the steps move them by at most 0.5 ps at the tree stage: the mean of each gate tree differs by 2 to 8 ps late at SS between the final layouts of release 1.2 and of the attempts, which share one tree, the staging trees that no step touches among them (run records of release 1.3). Port cells 678 against the recount's 674. Open in signoff/pending as ``tree-balance``
   DR27 | Setup screens too loose. A trial kept an SRAM move unless its inputs fell below -30 ps before repair and delayed a gate whose paths kept 32 ps, while a ``BUFx4`` costs about 28 ps at SS; with the SRAM moves alone its tree stage ended at +29.9 ps after repair. | medium | Every SRAM tap and launch delay is judged once all are made and setup is repaired, against +35 ps at SS in ``func``, a macro's inputs with twice their remaining hold miss at FF taken off, and taken back worst first. Setup is repaired to +40 ps at the tree stage. | setup at SS of the tree stage and the final layout per attempt; ``signoff run --only slack`` on attempt 1 and the whole sign-off of the release | passes: +50.5 ps at SS at the tree stage and +74.2 ps on the final layout of release 1.3 (the flow's timer); attempt 3, which judged the macros before hold repair, had left +11.6 ps at the tree stage
   DR28 | Targets inconsistent. "Every release 1.2 figure held" beside a +30 ps setup floor, and an expected effect that raised port cells, scan cells, skew and latches above release 1.2's figures, left three attempts without one standard. | medium | A table of bars per kind of hold cell with a port bar at release 1.2's recount, a total that is their sum, a latch bar, the setup floor with its reason, the mean arrival and port offsets, and the requirement limits. | each attempt's record against the table (run records "Release 1.3, tree attempt 1" to 6) | passes: every attempt is judged against the table, and the bars that release 1.3 misses are listed in its record and in signoff/pending
