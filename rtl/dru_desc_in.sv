module dru_desc_in
  import dru_pkg::*;
#(
  parameter int NUM_STREAMS = 32
) (
  input  logic                               clk,
  input  logic                               rst,

  // descriptor link
  input  logic                               desc_valid,
  output logic                               desc_ready,
  input  logic [255:0]                       desc_data,

  // queue state of every stream
  input  logic [NUM_STREAMS-1:0][2:0]        queue_count,
  input  logic [NUM_STREAMS-1:0][1:0]        queue_head,

  // descriptor queued
  output logic                               push_valid,
  output logic [STREAM_BITS-1:0]             push_stream,
  output logic [15:0]                        push_desc_id,

  // splitter reads of the cache
  input  logic                               cache_read_valid,
  input  logic [7:0]                         cache_read_address,
  output logic                               cache_read_grant,
  output logic [127:0]                       cache_read_data,

  // slot written, so that a copy of an older descriptor there is dropped
  output logic                               cache_write_valid,
  output logic [6:0]                         cache_write_slot,

  output logic                               bad_desc,
  output logic                               push_pending,
  output logic                               busy
);

  localparam int STREAM_INDEX_BITS = $clog2(NUM_STREAMS);

  typedef struct packed {
    logic [15:0]            desc_id;
    logic                   chain;
    logic [STREAM_BITS-1:0] stream;
    logic [31:0]            length;
    logic [63:0]            dst_va;
    logic [63:0]            src_va;
  } entry_t;

  entry_t                         link_entry;
  entry_t                         entries [2];
  logic [1:0]                     entry_valid;
  logic                           read_pointer;
  logic                           write_pointer;
  entry_t                         head;
  logic                           push_entry;
  logic                           pop_entry;
  logic [1:0]                     entry_count;
  logic [1:0]                     entry_count_next;

  logic                           decided;
  logic [1:0]                     slot;
  logic                           row;
  logic                           head_in_range;
  logic [2:0]                     head_count;
  logic [1:0]                     head_head;
  logic                           decide;
  logic                           drop;

  logic                           write_request;
  logic                           write_grant;
  logic                           last_grant_read;
  logic                           cache_enable;
  logic                           cache_write;
  logic [7:0]                     cache_address;
  logic [127:0]                   cache_write_data;

  // fields of the link word; reserved bits are not kept
  assign link_entry.src_va = desc_data[DESC_SRC_LO +: 64];
  assign link_entry.dst_va = desc_data[DESC_DST_LO +: 64];
  assign link_entry.length = desc_data[DESC_LEN_LO +: 32];
  assign link_entry.stream = desc_data[DESC_STREAM_LO +: STREAM_BITS];
  assign link_entry.chain = desc_data[DESC_CHAIN_BIT];
  assign link_entry.desc_id = desc_data[DESC_ID_LO +: 16];

  // two-entry skid buffer
  assign push_entry = desc_valid & desc_ready;
  assign head = entries[read_pointer];
  assign entry_count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
  assign entry_count_next = entry_count + {1'b0, push_entry} - {1'b0, pop_entry};

  always_ff @(posedge clk) begin
    if (push_entry) begin
      entries[write_pointer] <= link_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      if (push_entry) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= ~write_pointer;
      end
      if (pop_entry) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= ~read_pointer;
      end
      desc_ready <= entry_count_next != 2'd2;
    end
  end

  // queue check of the head entry
  assign head_in_range = {27'd0, head.stream} < NUM_STREAMS;
  assign head_count = queue_count[head.stream[STREAM_INDEX_BITS-1:0]];
  assign head_head = queue_head[head.stream[STREAM_INDEX_BITS-1:0]];
  assign drop = entry_valid[read_pointer] & ~decided & ~head_in_range;
  assign decide = entry_valid[read_pointer] & ~decided & head_in_range & (head_count != 3'd4);

  always_ff @(posedge clk) begin
    if (decide) begin
      slot <= head_head + head_count[1:0];
    end
  end

  // rows 0 and 1 of the slot, each when the port is granted
  assign write_request = decided;
  assign write_grant = write_request & (~cache_read_valid | last_grant_read);
  assign cache_read_grant = cache_read_valid & ~write_grant;
  assign pop_entry = drop | (write_grant & row);

  always_ff @(posedge clk) begin
    if (rst) begin
      decided <= 1'b0;
      row <= 1'b0;
      last_grant_read <= 1'b0;
    end else begin
      if (decide) begin
        decided <= 1'b1;
      end else if (write_grant & row) begin
        decided <= 1'b0;
      end
      if (write_grant) begin
        row <= ~row;
      end
      if (write_grant | cache_read_grant) begin
        last_grant_read <= cache_read_grant;
      end
    end
  end

  assign cache_enable = write_grant | cache_read_grant;
  assign cache_write = write_grant;
  assign cache_address = write_grant ? {head.stream, slot, row} : cache_read_address;
  assign cache_write_data = row ? {64'd0, head.desc_id, 10'd0, head.chain, head.stream, head.length} : {head.dst_va, head.src_va};

  dru_sram_sp #(
    .DEPTH(256),
    .WIDTH(128)
  ) u_desc_cache (
    .clk(clk),
    .ce(cache_enable),
    .we(cache_write),
    .addr(cache_address),
    .wdata(cache_write_data),
    .rdata(cache_read_data)
  );

  assign cache_write_valid = write_grant;
  assign cache_write_slot = {head.stream, slot};

  // the queue count rises with the second row
  assign push_valid = write_grant & row;
  assign push_pending = decided & row;
  assign push_stream = head.stream;
  assign push_desc_id = head.desc_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      bad_desc <= 1'b0;
    end else if (drop) begin
      bad_desc <= 1'b1;
    end
  end

  assign busy = (entry_valid != 2'd0) | decided;

  // descriptor cache: a write cycle stores a row of the decided entry, a read cycle answers the splitter
  a_cache_access: assert property (@(posedge clk) disable iff (rst !== 1'b0) ~cache_enable | (cache_write ? decided : cache_read_valid));

endmodule
