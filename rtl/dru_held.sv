module dru_held
  import dru_pkg::*;
#(
  parameter int NUM_STREAMS = 32
) (
  input  logic                      clk,
  input  logic                      rst,

  // partial lines and descriptor-end lines from the aligner
  input  logic                      part_valid,
  input  line_t                     line,
  output logic                      part_afull,

  // candidate queue slots holding an older line at the arriving address
  input  logic [CAND_SLOTS-1:0]     age_older,
  input  logic [CAND_SLOTS-1:0]     age_live,

  // ordering match
  input  logic                      match_valid,
  input  logic [LINE_ADDR_BITS-1:0] match_addr,
  output logic                      match_hit,

  // priority queue towards the write port
  output logic                      prio_valid,
  input  logic                      prio_ready,
  output logic                      prio_urgent,
  output logic [LINE_ADDR_BITS-1:0] prio_addr,
  output logic [LINE_BITS-1:0]      prio_data,
  output logic [LINE_BYTES-1:0]     prio_strb,
  output logic [STREAM_BITS-1:0]    prio_stream,

  // stream flush requests
  input  logic                      flush_valid,
  output logic                      flush_ready,
  input  logic [STREAM_BITS-1:0]    flush_stream,

  output logic [NUM_STREAMS-1:0]    held_busy,
  output logic                      busy
);

  localparam int STREAM_INDEX_BITS = $clog2(NUM_STREAMS);
  localparam int ENTRIES = 2 * NUM_STREAMS;
  localparam int ENTRY_BITS = STREAM_INDEX_BITS + 1;
  localparam int SLOTS = 4;
  localparam int HALF_BITS = LINE_BITS / 2;
  localparam int HALF_BYTES = LINE_BYTES / 2;

  // operations issued by the decide stage
  localparam logic [2:0] OP_FLUSH = 3'd0;
  localparam logic [2:0] OP_DIRECT = 3'd1;
  localparam logic [2:0] OP_HOLD = 3'd2;
  localparam logic [2:0] OP_MERGE = 3'd3;
  localparam logic [2:0] OP_MERGE_FLIP = 3'd4;

  // input queue
  logic [SLOTS-1:0][LINE_BITS-1:0] queue_data;
  logic [SLOTS-1:0][LINE_BYTES-1:0] queue_mask;
  logic [SLOTS-1:0][LINE_ADDR_BITS-1:0] queue_addr;
  logic [SLOTS-1:0][STREAM_BITS-1:0] queue_stream;
  logic [SLOTS-1:0]             queue_first;
  logic [SLOTS-1:0]             queue_last;
  logic [SLOTS-1:0]             queue_keep;
  logic [SLOTS-1:0]             queue_full;
  logic [SLOTS-1:0][CAND_SLOTS-1:0] queue_older;
  logic [SLOTS-1:0][ENTRIES-1:0] queue_conflict;
  logic [SLOTS-1:0][SLOTS-1:0] queue_same;
  logic [SLOTS-1:0]             queue_live;
  logic [SLOTS-1:0]             queue_wait;
  logic [1:0]                   queue_write;
  logic [1:0]                   queue_take;
  logic [2:0]                   queue_count;
  logic                         afull_q;

  // held entries: index {stream, physical role}
  logic [ENTRIES-1:0]           entry_valid;
  logic [ENTRIES-1:0][LINE_ADDR_BITS-1:0] entry_addr;
  logic [ENTRIES-1:0]           entry_has_lo;
  logic [ENTRIES-1:0]           entry_has_hi;
  logic [NUM_STREAMS-1:0]       tail_role;
  logic [NUM_STREAMS-1:0]       flush_pending;
  logic [ENTRIES-1:0]           hit_entries;
  logic                         ready_q;

  // read stage: sram read in flight
  logic                         read_valid;
  logic [2:0]                   read_op;
  logic [ENTRY_BITS-1:0]        read_entry;
  logic [1:0]                   read_slot;

  // merge register
  logic                         merge_valid;
  logic                         merge_push;
  logic                         merge_write;
  logic                         merge_free;
  logic                         merge_write_lo;
  logic                         merge_write_hi;
  logic                         merge_has_lo;
  logic                         merge_has_hi;
  logic [ENTRY_BITS-1:0]        merge_entry;
  logic [LINE_ADDR_BITS-1:0]    merge_addr;
  logic [LINE_BITS-1:0]         merge_data;
  logic [LINE_BYTES-1:0]        merge_mask;
  logic [STREAM_BITS-1:0]       merge_stream;

  // priority queue
  logic [1:0][LINE_ADDR_BITS-1:0] priority_addr;
  logic [1:0][LINE_BITS-1:0] priority_data;
  logic [1:0][LINE_BYTES-1:0] priority_strb;
  logic [1:0][STREAM_BITS-1:0] priority_stream;
  logic [1:0][3:0] priority_age;
  logic [1:0]                   priority_live;
  logic                         priority_head;
  logic                         priority_tail;

  // sram ports
  logic                         data_lo_ce;
  logic                         data_hi_ce;
  logic                         data_we;
  logic [5:0]                   data_addr;
  logic [HALF_BITS-1:0]         data_lo_rdata;
  logic [HALF_BITS-1:0]         data_hi_rdata;
  logic                         mask_ren;
  logic [5:0]                   mask_raddr;
  logic [LINE_BYTES-1:0]        mask_rdata;
  logic                         mask_wen;
  logic [5:0]                   mask_waddr;

  // pipeline control
  logic                         merge_advance;
  logic                         read_advance;
  logic                         merge_writes;
  logic                         decide_go;
  logic [2:0]                   decide_op;
  logic                         decide_reads;
  logic                         decide_takes;
  logic [ENTRIES-1:0]           decide_onehot;
  logic [ENTRY_BITS-1:0]        decide_entry;
  logic [ENTRIES-1:0]           entry_busy;
  logic [ENTRIES-1:0]           entry_free;
  logic [ENTRIES-1:0]           entry_alloc;
  logic                         entry_change;
  logic                         queue_push;
  logic                         queue_pop;
  logic                         priority_push;
  logic                         priority_pop;

  // lowest set bit of a vector
  function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] result;
    logic found;
    result = '0;
    found = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      result[i] = vector[i] & ~found;
      found = found | vector[i];
    end
    return result;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        index = index | ENTRY_BITS'(i);
      end
    end
    return index;
  endfunction

  // match

  logic [ENTRIES-1:0] entry_hit;
  logic [SLOTS-1:0]   slot_hit;
  logic [1:0]         priority_hit;
  logic               merge_hit;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_hit[e] = entry_valid[e] & (entry_addr[e] == match_addr);
    end
    for (int j = 0; j < SLOTS; j++) begin
      slot_hit[j] = queue_live[j] & ~|(queue_older[j] & age_live) & (queue_addr[j] == match_addr);
    end
    for (int k = 0; k < 2; k++) begin
      priority_hit[k] = priority_live[k] & (priority_addr[k] == match_addr);
    end
  end

  assign merge_hit = merge_valid & (merge_addr == match_addr);

  assign match_hit = match_valid & (|entry_hit | |slot_hit | merge_hit | |priority_hit);

  // the flush that answers a hit starts from this registered copy
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_entries <= '0;
    end else begin
      if (match_valid | |hit_entries) begin
        hit_entries <= entry_hit & {ENTRIES{match_valid}};
      end
    end
  end

  // arrival

  logic [ENTRIES-1:0] arrive_hit;
  logic [SLOTS-1:0]   arrive_same;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      arrive_hit[e] = entry_valid[e] & (entry_addr[e] == line.addr);
    end
    for (int j = 0; j < SLOTS; j++) begin
      arrive_same[j] = queue_live[j] & (queue_addr[j] == line.addr);
    end
  end

  assign queue_push = part_valid;

  // decide

  logic [1:0]                   decide_slot;
  logic [STREAM_INDEX_BITS-1:0] decide_stream;
  logic                         decide_present;
  logic [ENTRIES-1:0]           tail_onehot;
  logic [ENTRIES-1:0]           head_onehot;
  logic [ENTRIES-1:0]           conflict;
  logic [ENTRIES-1:0]           other;
  logic [ENTRIES-1:0]           match_flush;
  logic [ENTRIES-1:0]           pending_flush;
  logic [ENTRIES-1:0]           pending_entries;
  logic                         tail_valid;
  logic                         tail_busy;
  logic                         tail_conflict;
  logic                         head_valid;
  logic                         head_busy;
  logic                         continues;
  logic                         line_wait;
  logic [2:0]                   line_op;
  logic [ENTRIES-1:0]           line_onehot;
  logic                         line_ready;
  logic                         line_takes;
  logic                         want;
  logic [2:0]                   want_op;
  logic [ENTRIES-1:0]           want_onehot;
  logic                         want_takes;
  logic                         want_reads;

  assign decide_slot = queue_take;
  assign decide_stream = queue_stream[decide_slot][STREAM_INDEX_BITS-1:0];
  assign decide_present = queue_wait[decide_slot] & ~|(queue_older[decide_slot] & age_live);

  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      tail_onehot[2*s] = (decide_stream == STREAM_INDEX_BITS'(s)) & ~tail_role[s];
      tail_onehot[2*s+1] = (decide_stream == STREAM_INDEX_BITS'(s)) & tail_role[s];
      head_onehot[2*s] = (decide_stream == STREAM_INDEX_BITS'(s)) & tail_role[s];
      head_onehot[2*s+1] = (decide_stream == STREAM_INDEX_BITS'(s)) & ~tail_role[s];
      pending_entries[2*s] = flush_pending[s];
      pending_entries[2*s+1] = flush_pending[s];
    end
  end

  assign conflict = queue_conflict[decide_slot] & entry_valid;
  assign tail_valid = |(tail_onehot & entry_valid);
  assign tail_busy = |(tail_onehot & entry_busy);
  assign tail_conflict = |(tail_onehot & conflict);
  assign head_valid = |(head_onehot & entry_valid);
  assign head_busy = |(head_onehot & entry_busy);
  assign continues = queue_first[decide_slot] & tail_conflict;
  assign other = conflict & ~tail_onehot;

  // one step for the line at the decide stage
  always_comb begin
    line_wait = 1'b0;
    line_op = OP_DIRECT;
    line_onehot = tail_onehot;
    line_takes = 1'b0;
    if (|other) begin
      line_wait = |(other & entry_busy);
      line_op = OP_FLUSH;
      line_onehot = lowest_one(other);
    end else if (tail_valid & ~continues) begin
      line_wait = tail_busy;
      line_op = OP_FLUSH;
    end else if (continues) begin
      if (queue_last[decide_slot]) begin
        line_wait = tail_busy;
        line_op = OP_MERGE;
        line_takes = 1'b1;
      end else if (head_valid) begin
        line_wait = tail_busy | head_busy;
        line_op = OP_FLUSH;
        line_onehot = head_onehot;
      end else begin
        line_wait = tail_busy;
        line_op = OP_MERGE_FLIP;
        line_takes = 1'b1;
      end
    end else if (queue_last[decide_slot] & queue_keep[decide_slot] & ~queue_full[decide_slot]) begin
      line_op = OP_HOLD;
      line_takes = 1'b1;
    end else begin
      line_op = OP_DIRECT;
      line_takes = 1'b1;
    end
  end

  assign line_ready = decide_present & ~line_wait;

  // match flushes first, then stream flushes, then the queued line
  assign match_flush = hit_entries & entry_valid & ~entry_busy;
  assign pending_flush = pending_entries & entry_valid & ~entry_busy;

  always_comb begin
    want = 1'b0;
    want_op = OP_FLUSH;
    want_onehot = '0;
    want_takes = 1'b0;
    if (|match_flush) begin
      want = 1'b1;
      want_onehot = lowest_one(match_flush);
    end else if (|pending_flush) begin
      want = 1'b1;
      want_onehot = lowest_one(pending_flush);
    end else if (line_ready) begin
      want = 1'b1;
      want_op = line_op;
      want_onehot = line_onehot;
      want_takes = line_takes;
    end
  end

  assign want_reads = (want_op == OP_FLUSH) | (want_op == OP_MERGE) | (want_op == OP_MERGE_FLIP);
  assign merge_writes = merge_valid & merge_write;

  // the data macros have one port, so a read waits while the merge register writes
  assign decide_go = want & read_advance & ~(want_reads & merge_writes);
  assign decide_op = want_op;
  assign decide_reads = want_reads;
  assign decide_takes = want_takes;
  assign decide_onehot = want_onehot;
  assign decide_entry = encode(want_onehot);

  assign entry_alloc = (decide_go & (decide_op == OP_HOLD)) ? decide_onehot : '0;
  assign entry_change = |entry_free | |entry_alloc;

  // entry state

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_busy[e] = (read_valid & (read_op != OP_DIRECT) & (read_entry == ENTRY_BITS'(e)))
                    | (merge_valid & (merge_write | merge_free) & (merge_entry == ENTRY_BITS'(e)));
      entry_free[e] = (read_valid & read_advance & ((read_op == OP_FLUSH) | (read_op == OP_MERGE_FLIP))
                       & (read_entry == ENTRY_BITS'(e)))
                    | (merge_valid & merge_advance & merge_free & (merge_entry == ENTRY_BITS'(e)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      if (entry_change) begin
        entry_valid <= (entry_valid & ~entry_free) | entry_alloc;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_alloc[e]) begin
        entry_addr[e] <= queue_addr[decide_slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_has_lo <= '0;
      entry_has_hi <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (merge_writes & (merge_entry == ENTRY_BITS'(e))) begin
          entry_has_lo[e] <= merge_has_lo;
          entry_has_hi[e] <= merge_has_hi;
        end
      end
    end
  end

  // the tail becomes the head when a first line starts its merge
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_role <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (decide_go & (decide_op == OP_MERGE_FLIP) & (decide_stream == STREAM_INDEX_BITS'(s))) begin
          tail_role[s] <= ~tail_role[s];
        end
      end
    end
  end

  // flush requests

  logic [NUM_STREAMS-1:0] queue_has;
  logic [NUM_STREAMS-1:0] stream_done;

  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      queue_has[s] = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        queue_has[s] = queue_has[s]
                     | (queue_wait[j] & (queue_stream[j][STREAM_INDEX_BITS-1:0] == STREAM_INDEX_BITS'(s)));
      end
      stream_done[s] = ~entry_valid[2*s] & ~entry_valid[2*s+1] & ~queue_has[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= '0;
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        flush_pending[s] <= (flush_pending[s] & ~stream_done[s])
                          | (flush_valid & ready_q & (flush_stream[STREAM_INDEX_BITS-1:0] == STREAM_INDEX_BITS'(s)));
      end
    end
  end

  assign flush_ready = ready_q;

  // input queue

  assign queue_pop = read_valid & read_advance & (read_op != OP_FLUSH);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_live <= '0;
      queue_wait <= '0;
      queue_write <= '0;
      queue_take <= '0;
      queue_count <= '0;
      afull_q <= 1'b0;
    end else begin
      for (int j = 0; j < SLOTS; j++) begin
        if (queue_push & (queue_write == 2'(j))) begin
          queue_live[j] <= 1'b1;
          queue_wait[j] <= 1'b1;
        end else begin
          if (queue_pop & (read_slot == 2'(j))) begin
            queue_live[j] <= 1'b0;
          end
          if (decide_go & decide_takes & (decide_slot == 2'(j))) begin
            queue_wait[j] <= 1'b0;
          end
        end
      end
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (decide_go & decide_takes) begin
        queue_take <= queue_take + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      afull_q <= (queue_count + 3'(queue_push) - 3'(queue_pop)) >= 3'd3;
    end
  end

  assign part_afull = afull_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (queue_push & (queue_write == 2'(j))) begin
        queue_data[j] <= line.data;
        queue_mask[j] <= line.mask;
        queue_addr[j] <= line.addr;
        queue_stream[j] <= line.stream;
        queue_first[j] <= line.first;
        queue_last[j] <= line.last;
        queue_keep[j] <= ~(line.desc_last & ~line.chain);
        queue_full[j] <= &line.mask;
      end
    end
  end

  // age marks, conflict vectors and same-address pairs
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < SLOTS; j++) begin
        queue_older[j] <= '0;
      end
    end else begin
      for (int j = 0; j < SLOTS; j++) begin
        if (queue_push & (queue_write == 2'(j))) begin
          queue_older[j] <= age_older;
        end else if (|queue_older[j]) begin
          queue_older[j] <= queue_older[j] & age_live;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (queue_push & (queue_write == 2'(j))) begin
        queue_conflict[j] <= (arrive_hit & ~entry_free) | (entry_alloc & {ENTRIES{arrive_same[decide_slot]}});
        queue_same[j] <= arrive_same;
      end else begin
        if (entry_change) begin
          queue_conflict[j] <= (queue_conflict[j] & ~entry_free)
                             | (entry_alloc & {ENTRIES{queue_same[j][decide_slot]}});
        end
        if (queue_push) begin
          queue_same[j][queue_write] <= arrive_same[j];
        end
      end
    end
  end

  // read stage

  assign read_advance = ~read_valid | merge_advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else if (read_advance) begin
      read_valid <= decide_go;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_go) begin
      read_op <= decide_op;
      read_entry <= decide_entry;
      read_slot <= decide_slot;
    end
  end

  // sram data is valid only for the halves that the entry holds, and its mask marks them
  logic [LINE_BYTES-1:0] sram_mask;
  logic [LINE_BYTES-1:0] line_mask;
  logic [LINE_BITS-1:0]  sram_data;
  logic [LINE_BITS-1:0]  line_data;
  logic [LINE_BITS-1:0]  merged_data;
  logic [LINE_BYTES-1:0] merged_mask;
  logic                  merged_full;
  logic                  read_keep;
  logic                  read_has_line;
  logic                  read_has_sram;

  assign read_has_line = read_op != OP_FLUSH;
  assign read_has_sram = read_op != OP_DIRECT && read_op != OP_HOLD;
  assign sram_mask = read_has_sram ? mask_rdata : '0;
  assign line_mask = read_has_line ? queue_mask[read_slot] : '0;
  assign sram_data = {data_hi_rdata, data_lo_rdata};
  assign line_data = queue_data[read_slot];
  assign read_keep = queue_keep[read_slot];

  always_comb begin
    for (int b = 0; b < LINE_BYTES; b++) begin
      merged_data[8*b +: 8] = line_mask[b] ? line_data[8*b +: 8] : sram_data[8*b +: 8];
    end
  end

  assign merged_mask = sram_mask | line_mask;
  assign merged_full = &merged_mask;

  // merge register

  logic merge_load;
  logic result_write;

  assign merge_load = read_valid & read_advance;
  assign result_write = (read_op == OP_HOLD) | ((read_op == OP_MERGE) & ~merged_full & read_keep);

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else if (merge_advance) begin
      merge_valid <= merge_load;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_load) begin
      merge_write <= result_write;
      merge_push <= ~result_write;
      merge_free <= (read_op == OP_MERGE) & ~result_write;
      merge_write_lo <= |line_mask[HALF_BYTES-1:0];
      merge_write_hi <= |line_mask[LINE_BYTES-1:HALF_BYTES];
      merge_has_lo <= |merged_mask[HALF_BYTES-1:0];
      merge_has_hi <= |merged_mask[LINE_BYTES-1:HALF_BYTES];
      merge_entry <= read_entry;
      merge_addr <= read_has_line ? queue_addr[read_slot] : entry_addr[read_entry];
      merge_stream <= read_has_line ? queue_stream[read_slot] : STREAM_BITS'(read_entry[ENTRY_BITS-1:1]);
      merge_data <= merged_data;
      merge_mask <= merged_mask;
    end
  end

  assign merge_advance = ~merge_valid | ~merge_push | ~&priority_live;

  // priority queue

  assign priority_push = merge_valid & merge_push & merge_advance;
  assign priority_pop = priority_live[priority_head] & prio_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_live <= '0;
      priority_head <= 1'b0;
      priority_tail <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (priority_push & (priority_tail == 1'(k))) begin
          priority_live[k] <= 1'b1;
        end else if (priority_pop & (priority_head == 1'(k))) begin
          priority_live[k] <= 1'b0;
        end
      end
      if (priority_push) begin
        priority_tail <= ~priority_tail;
      end
      if (priority_pop) begin
        priority_head <= ~priority_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (priority_push & (priority_tail == 1'(k))) begin
        priority_addr[k] <= merge_addr;
        priority_data[k] <= merge_data;
        priority_strb[k] <= merge_mask;
        priority_stream[k] <= merge_stream;
      end
    end
  end

  // waiting time at the head, saturating at 15
  // The line behind the head does not age, so forced lines are at least 17 cycles apart and a pair of merged
  // lines never takes two candidate cycles in a row.
  always_ff @(posedge clk) begin
    if (rst) begin
      priority_age[0] <= '0;
      priority_age[1] <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (priority_push & (priority_tail == 1'(k))) begin
          priority_age[k] <= '0;
        end else if (priority_live[k] & (priority_head == 1'(k)) & ~&priority_age[k]) begin
          priority_age[k] <= priority_age[k] + 4'd1;
        end
      end
    end
  end

  assign prio_valid = priority_live[priority_head];
  assign prio_urgent = priority_live[priority_head] & (&priority_age[priority_head]);
  assign prio_addr = priority_addr[priority_head];
  assign prio_data = priority_data[priority_head];
  assign prio_strb = priority_strb[priority_head];
  assign prio_stream = priority_stream[priority_head];

  // macros

  logic read_lo;
  logic read_hi;

  assign read_lo = |(decide_onehot & entry_has_lo);
  assign read_hi = |(decide_onehot & entry_has_hi);

  assign data_we = merge_writes;
  assign data_lo_ce = (decide_go & decide_reads & read_lo) | (merge_writes & merge_write_lo);
  assign data_hi_ce = (decide_go & decide_reads & read_hi) | (merge_writes & merge_write_hi);
  assign data_addr = merge_writes ? 6'(merge_entry) : 6'(decide_entry);
  assign mask_ren = decide_go & decide_reads;
  assign mask_raddr = 6'(decide_entry);
  assign mask_wen = merge_writes;
  assign mask_waddr = 6'(merge_entry);

  dru_sram_sp #(
    .DEPTH(64),
    .WIDTH(HALF_BITS)
  ) u_held_data_lo (
    .clk(clk),
    .ce(data_lo_ce),
    .we(data_we),
    .addr(data_addr),
    .wdata(merge_data[HALF_BITS-1:0]),
    .rdata(data_lo_rdata)
  );

  dru_sram_sp #(
    .DEPTH(64),
    .WIDTH(HALF_BITS)
  ) u_held_data_hi (
    .clk(clk),
    .ce(data_hi_ce),
    .we(data_we),
    .addr(data_addr),
    .wdata(merge_data[LINE_BITS-1:HALF_BITS]),
    .rdata(data_hi_rdata)
  );

  dru_sram_2p #(
    .DEPTH(64),
    .WIDTH(LINE_BYTES)
  ) u_held_mask (
    .clk(clk),
    .wen(mask_wen),
    .waddr(mask_waddr),
    .wdata(merge_mask),
    .ren(mask_ren),
    .raddr(mask_raddr),
    .rdata(mask_rdata)
  );

  // occupancy

  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      held_busy[s] = entry_valid[2*s] | entry_valid[2*s+1] | flush_pending[s]
                   | (merge_valid & (merge_stream[STREAM_INDEX_BITS-1:0] == STREAM_INDEX_BITS'(s)));
      for (int j = 0; j < SLOTS; j++) begin
        held_busy[s] = held_busy[s]
                     | (queue_live[j] & (queue_stream[j][STREAM_INDEX_BITS-1:0] == STREAM_INDEX_BITS'(s)));
      end
      for (int k = 0; k < 2; k++) begin
        held_busy[s] = held_busy[s]
                     | (priority_live[k] & (priority_stream[k][STREAM_INDEX_BITS-1:0] == STREAM_INDEX_BITS'(s)));
      end
    end
  end

  assign busy = |entry_valid | |queue_live | read_valid | merge_valid | |priority_live | |flush_pending
              | |hit_entries;

  // assertions

  // at most one entry holds a line
  for (genvar e = 0; e < ENTRIES; e++) begin : g_unique
    for (genvar f = e + 1; f < ENTRIES; f++) begin : g_pair
      a_unique: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(entry_valid[e] & entry_valid[f] & (entry_addr[e] == entry_addr[f])));
    end
  end

  a_flush_stream: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(flush_valid & (32'(flush_stream) >= NUM_STREAMS)));

  a_queue_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(queue_push & queue_live[queue_write]));

  a_priority_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(priority_push & priority_live[priority_tail]));

  // a line leaves the queue only after every older line at its address has issued
  a_age: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(decide_go & decide_takes & |(queue_older[decide_slot] & age_live)));

  // a new hold finds its tail entry free
  a_hold_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(|(entry_alloc & entry_valid)));

  a_data_port: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(decide_go & decide_reads & merge_writes));

  // data and mask macros: a write cycle stores the merge register, and a read cycle loads the read stage while
  // its previous contents move on to the merge register
  a_data_lo_access: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ~data_lo_ce | (data_we ? merge_writes : mask_ren));
  a_data_hi_access: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ~data_hi_ce | (data_we ? merge_writes : mask_ren));
  a_mask_write: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ~mask_wen | (merge_valid & merge_write));
  a_read_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ~mask_ren | (read_advance & decide_go & decide_reads));

endmodule
