module dru_xlat
  import dru_pkg::*;
#(
  parameter int NUM_STREAMS = 32
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // allocation from the splitter
  output logic                           alloc_ready,
  input  logic                           alloc_valid,
  input  logic [STREAM_BITS-1:0]         alloc_stream,
  input  logic [31:0]                    alloc_start,
  input  logic [VA_BITS-1:0]             alloc_src_va,
  input  logic [VA_BITS-1:0]             alloc_dst_va,
  input  logic [12:0]                    alloc_len,
  input  logic                           alloc_first,
  input  logic                           alloc_last,
  input  logic                           alloc_chain,
  input  logic [15:0]                    alloc_desc_id,
  input  logic [1:0]                     alloc_slot,

  // translation request port
  output logic                           xlat_req_valid,
  input  logic                           xlat_req_ready,
  output logic [VPN_BITS-1:0]            xlat_req_vpn,
  output logic                           xlat_req_write,
  output logic [TAG_BITS-1:0]            xlat_req_tag,

  // translation response port
  input  logic                           xlat_rsp_valid,
  output logic                           xlat_rsp_ready,
  input  logic [TAG_BITS-1:0]            xlat_rsp_tag,
  input  logic [PPN_BITS-1:0]            xlat_rsp_ppn,
  input  logic                           xlat_rsp_fault,

  // chunks to the read issue
  output logic                           chunk_valid,
  input  logic                           chunk_ready,
  output chunk_t                         chunk,

  // entry leaves the table, dispatched or dropped
  output logic                           pop_valid,
  output logic [STREAM_BITS-1:0]         pop_stream,
  output logic                           pop_dispatched,
  output logic                           pop_last,

  // streams whose entries are dropped
  input  logic [NUM_STREAMS-1:0]         kill,
  input  logic [NUM_STREAMS-1:0]         running,

  // faulting response, read of its entry
  output logic                           fault_valid,
  output logic [TAG_BITS-1:0]            fault_tag,
  output logic [STREAM_BITS-1:0]         fault_stream,
  output logic [31:0]                    fault_start,
  output logic [11:0]                    fault_src_offset,
  output logic [11:0]                    fault_dst_offset,
  output logic [15:0]                    fault_desc_id,
  output logic [1:0]                     fault_slot,

  // page request read of a held entry
  input  logic [TAG_BITS-1:0]            prq_tag,
  output logic [STREAM_BITS-1:0]         prq_stream,
  output logic [VPN_BITS-1:0]            prq_vpn,
  output logic [15:0]                    prq_desc_id,
  output logic [31:0]                    prq_start,

  // held tags released by the fault handler
  input  logic                           release_valid,
  input  logic [TAG_BITS-1:0]            release_tag,
  input  logic                           send_valid,
  input  logic [TAG_BITS-1:0]            send_tag,

  // the splitter is forming a chunk, so an allocation can come
  input  logic                           alloc_pending,
  output logic                           busy
);

  localparam int ENTRIES = 8;

  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [PPN_BITS-1:0] ppn;
    logic                fault;
  } response_t;

  // chunk table
  logic [ENTRIES-1:0]                    valid;
  logic [ENTRIES-1:0][1:0]               back;
  logic [ENTRIES-1:0][1:0]               faulted;
  logic [ENTRIES-1:0][1:0]               hold;
  logic [ENTRIES-1:0]                    drop;
  logic [ENTRIES-1:0]                    fault_counts;
  logic [ENTRIES-1:0][STREAM_BITS-1:0]   stream;
  logic [ENTRIES-1:0][31:0]              start;
  logic [ENTRIES-1:0][12:0]              len;
  logic [ENTRIES-1:0]                    first;
  logic [ENTRIES-1:0]                    last;
  logic [ENTRIES-1:0]                    chain;
  logic [ENTRIES-1:0][15:0]              desc_id;
  logic [ENTRIES-1:0][1:0]               slot;
  logic [ENTRIES-1:0][11:0]              src_offset;
  logic [ENTRIES-1:0][11:0]              dst_offset;
  // page number of each side: the virtual one until its translation returns
  logic [ENTRIES-1:0][1:0][VPN_BITS-1:0] page;

  logic [2:0]                            tail;
  logic [2:0]                            head;
  logic [2:0]                            request_entry;
  logic                                  request_side;
  logic [3:0]                            unrequested;
  logic                                  request_load;
  logic                                  request_pop;
  logic                                  spare_valid;
  logic [VPN_BITS-1:0]                   spare_vpn;
  logic                                  spare_write;
  logic [TAG_BITS-1:0]                   spare_tag;

  // response skid buffer
  response_t                             responses [2];
  logic [1:0]                            response_valid;
  logic                                  response_read;
  logic                                  response_write;
  logic                                  response_push;
  logic                                  response_pop;
  response_t                             response;
  logic [1:0]                            response_count;
  logic [2:0]                            response_entry;
  logic                                  response_side;

  // dispatch
  logic                                  head_ready;
  logic                                  head_discard;
  logic                                  chunk_load;
  logic                                  pop;
  logic [ENTRIES-1:0]                    drop_set;
  logic [2:0]                            prq_entry;

  // table bank clock, open while an allocation or a response can load an entry
  logic                                  table_clk;

  dru_clock_gate u_table_gate (
    .clk(clk),
    .enable(alloc_pending | (response_valid != 2'b00)),
    .test_enable(scan_en),
    .gclk(table_clk)
  );

  // allocation in order
  // An entry is reused only once both its responses are back, because a chunk can be dropped with a request
  // still outstanding and that response must not find a new chunk under its tag.
  assign alloc_ready = ~valid[tail] & (hold[tail] == 2'b00) & (back[tail] == 2'b11);

  always_ff @(posedge table_clk) begin
    if (alloc_valid) begin
      stream[tail] <= alloc_stream;
      start[tail] <= alloc_start;
      len[tail] <= alloc_len;
      first[tail] <= alloc_first;
      last[tail] <= alloc_last;
      chain[tail] <= alloc_chain;
      desc_id[tail] <= alloc_desc_id;
      slot[tail] <= alloc_slot;
      src_offset[tail] <= alloc_src_va[11:0];
      dst_offset[tail] <= alloc_dst_va[11:0];
    end
  end

  // requests: source then destination of each entry, through a two-entry output queue
  // The load decision sees only registered state, so xlat_req_ready, which arrives late in the cycle, drives
  // nothing but the pop of the port register.
  assign request_pop = xlat_req_valid & xlat_req_ready;
  assign request_load = ~spare_valid & (unrequested != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      xlat_req_valid <= 1'b0;
      spare_valid <= 1'b0;
      request_entry <= '0;
      request_side <= 1'b0;
      unrequested <= '0;
    end else begin
      if (request_load) begin
        request_side <= ~request_side;
        if (request_side) begin
          request_entry <= request_entry + 3'd1;
        end
      end
      if (~xlat_req_valid | request_pop) begin
        xlat_req_valid <= spare_valid | request_load;
        spare_valid <= 1'b0;
      end else begin
        spare_valid <= spare_valid | request_load;
      end
      unrequested <= unrequested + {3'd0, alloc_valid} - {3'd0, request_load & request_side};
    end
  end

  always_ff @(posedge clk) begin
    if (request_load & (spare_valid | (xlat_req_valid & ~request_pop))) begin
      spare_vpn <= page[request_entry][request_side];
      spare_write <= request_side;
      spare_tag <= {request_entry, request_side};
    end
  end

  always_ff @(posedge clk) begin
    if (~xlat_req_valid | request_pop) begin
      if (spare_valid) begin
        xlat_req_vpn <= spare_vpn;
        xlat_req_write <= spare_write;
        xlat_req_tag <= spare_tag;
      end else if (request_load) begin
        xlat_req_vpn <= page[request_entry][request_side];
        xlat_req_write <= request_side;
        xlat_req_tag <= {request_entry, request_side};
      end
    end
  end

  // response skid buffer, ready from a register
  assign response_push = xlat_rsp_valid & xlat_rsp_ready;
  assign response = responses[response_read];
  assign response_pop = response_valid[response_read];
  assign response_count = {1'b0, response_valid[0]} + {1'b0, response_valid[1]};
  assign response_entry = response.tag[3:1];
  assign response_side = response.tag[0];

  always_ff @(posedge clk) begin
    if (response_push) begin
      responses[response_write] <= '{tag: xlat_rsp_tag, ppn: xlat_rsp_ppn, fault: xlat_rsp_fault};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= '0;
      response_read <= 1'b0;
      response_write <= 1'b0;
      xlat_rsp_ready <= 1'b0;
    end else begin
      if (response_push) begin
        response_valid[response_write] <= 1'b1;
        response_write <= ~response_write;
      end
      if (response_pop) begin
        response_valid[response_read] <= 1'b0;
        response_read <= ~response_read;
      end
      xlat_rsp_ready <= (response_count + {1'b0, response_push} - {1'b0, response_pop}) != 2'd2;
    end
  end

  // a faulting response: its entry and every later entry of the stream are dropped
  // A fault still counts after its entry has been dropped, as long as the stream has stayed in RUN or STOPPING,
  // where it can only equal the stop byte. Once the stream has paused, aborted or failed, a new chunk can stand
  // at that byte, so the fault is ignored.
  assign fault_valid = response_pop & response.fault & fault_counts[response_entry];
  assign fault_tag = response.tag;
  assign fault_stream = stream[response_entry];
  assign fault_start = start[response_entry];
  assign fault_src_offset = src_offset[response_entry];
  assign fault_dst_offset = dst_offset[response_entry];
  assign fault_desc_id = desc_id[response_entry];
  assign fault_slot = slot[response_entry];

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        fault_counts[i] <= 1'b0;
      end else if (alloc_valid & (tail == 3'(i))) begin
        fault_counts[i] <= 1'b1;
      end else if (~running[stream[i][$clog2(NUM_STREAMS)-1:0]]) begin
        fault_counts[i] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      drop_set[i] = kill[stream[i][$clog2(NUM_STREAMS)-1:0]];
      if (fault_valid & (stream[i] == fault_stream) & (start[i] >= fault_start)) begin
        drop_set[i] = 1'b1;
      end
    end
  end

  // head of the table: dispatch once both pages are back, or drop without waiting for them
  assign head_discard = drop[head] | (faulted[head] != 2'b00);
  assign head_ready = valid[head] & ((back[head] == 2'b11) | head_discard);
  assign chunk_load = ~chunk_valid | chunk_ready;
  assign pop = head_ready & (head_discard | chunk_load);

  assign pop_valid = pop;
  assign pop_stream = stream[head];
  assign pop_dispatched = ~head_discard;
  assign pop_last = last[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= 1'b0;
    end else if (pop & ~head_discard) begin
      chunk_valid <= 1'b1;
    end else if (chunk_ready) begin
      chunk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & ~head_discard) begin
      chunk.stream <= stream[head];
      chunk.src_pa <= {page[head][0][PPN_BITS-1:0], src_offset[head]};
      chunk.dst_pa <= {page[head][1][PPN_BITS-1:0], dst_offset[head]};
      chunk.len <= len[head];
      chunk.desc_first <= first[head];
      chunk.desc_last <= last[head];
      chunk.chain <= chain[head];
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      back <= '1;
      faulted <= '0;
      hold <= '0;
      drop <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (valid[i] & drop_set[i]) begin
          drop[i] <= 1'b1;
        end
      end
      if (response_pop) begin
        back[response_entry][response_side] <= 1'b1;
        if (fault_valid) begin
          faulted[response_entry][response_side] <= 1'b1;
          hold[response_entry][response_side] <= 1'b1;
        end
      end
      if (release_valid) begin
        hold[release_tag[3:1]][release_tag[0]] <= 1'b0;
      end
      if (send_valid) begin
        hold[send_tag[3:1]][send_tag[0]] <= 1'b0;
      end
      if (pop) begin
        valid[head] <= 1'b0;
        head <= head + 3'd1;
      end
      if (alloc_valid) begin
        valid[tail] <= 1'b1;
        back[tail] <= 2'b00;
        faulted[tail] <= 2'b00;
        drop[tail] <= 1'b0;
        tail <= tail + 3'd1;
      end
    end
  end

  // page numbers
  always_ff @(posedge table_clk) begin
    if (alloc_valid) begin
      page[tail][0] <= alloc_src_va[VA_BITS-1:12];
      page[tail][1] <= alloc_dst_va[VA_BITS-1:12];
    end
    if (response_pop & ~response.fault) begin
      page[response_entry][response_side] <= {12'd0, response.ppn};
    end
  end

  // page request fields of a held entry
  assign prq_entry = prq_tag[3:1];
  assign prq_stream = stream[prq_entry];
  assign prq_vpn = page[prq_entry][prq_tag[0]];
  assign prq_desc_id = desc_id[prq_entry];
  assign prq_start = start[prq_entry];

  // every response belongs to a tag waiting for it
  a_response_expected: assert property (@(posedge clk) disable iff (rst !== 1'b0) ~response_pop | ~back[response_entry][response_side]);
  a_table_gate_open: assert property (@(posedge clk) disable iff (rst !== 1'b0) ~(alloc_valid | response_pop) | alloc_pending | (response_valid != 2'b00));
  a_alloc_free: assert property (@(posedge clk) disable iff (rst !== 1'b0) ~alloc_valid | alloc_ready);
  a_unrequested_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) unrequested <= 4'd8);

  assign busy = (valid != '0) | (back != '1) | (hold != '0) | xlat_req_valid | chunk_valid | (response_valid != 2'b00) | xlat_rsp_valid;

endmodule
