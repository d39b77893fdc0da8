module dru_splitter
  import dru_pkg::*;
#(
  parameter int NUM_STREAMS = 32
) (
  input  logic                           clk,
  input  logic                           rst,

  // scheduler choice
  input  logic                           pick_valid,
  input  logic [STREAM_BITS-1:0]         pick_stream,
  output logic                           pick_take,

  // stream table views
  input  logic [NUM_STREAMS-1:0]         eligible,
  input  logic [NUM_STREAMS-1:0]         followable,
  input  logic [NUM_STREAMS-1:0]         refresh,
  input  logic [NUM_STREAMS-1:0][1:0]    queue_head,
  input  logic [NUM_STREAMS-1:0][31:0]   issue_offset,
  input  logic [NUM_STREAMS-1:0]         issue_fresh,

  // descriptor cache
  output logic                           cache_read_valid,
  output logic [7:0]                     cache_read_address,
  input  logic                           cache_read_grant,
  input  logic [127:0]                   cache_read_data,
  input  logic                           cache_write_valid,
  input  logic [6:0]                     cache_write_slot,

  // events that void the chunk being formed
  input  logic [NUM_STREAMS-1:0]         kill,
  input  logic                           fault_valid,
  input  logic [STREAM_BITS-1:0]         fault_stream,
  input  logic                           check_valid,
  input  logic [STREAM_BITS-1:0]         check_stream,

  // chunk table entry
  input  logic                           alloc_ready,
  output logic                           alloc_valid,
  output logic [STREAM_BITS-1:0]         alloc_stream,
  output logic [31:0]                    alloc_start,
  output logic [31:0]                    alloc_issue_offset,
  output logic [VA_BITS-1:0]             alloc_src_va,
  output logic [VA_BITS-1:0]             alloc_dst_va,
  output logic [12:0]                    alloc_len,
  output logic                           alloc_first,
  output logic                           alloc_last,
  output logic                           alloc_chain,
  output logic [15:0]                    alloc_desc_id,
  output logic [1:0]                     alloc_slot,

  // descriptor of length zero done, head descriptor tag
  output logic                           zero_valid,
  output logic [STREAM_BITS-1:0]         zero_stream,
  output logic                           head_id_valid,
  output logic [STREAM_BITS-1:0]         head_id_stream,
  output logic [15:0]                    head_id,

  output logic                           split_busy,
  output logic [STREAM_BITS-1:0]         split_stream,
  output logic                           busy
);

  localparam int STREAM_INDEX_BITS = $clog2(NUM_STREAMS);

  typedef enum logic [2:0] {
    SPLIT_IDLE,
    SPLIT_CHECK,
    SPLIT_FETCH,
    SPLIT_FORM1,
    SPLIT_FORM2,
    SPLIT_FORM3,
    SPLIT_ALLOC,
    SPLIT_NEXT
  } split_phase_t;

  split_phase_t                   phase;
  logic [STREAM_INDEX_BITS-1:0]   pick_index;
  logic [STREAM_INDEX_BITS-1:0]   stream_index;
  logic [1:0]                     slot;
  logic [31:0]                    issue;
  logic                           form;
  logic                           void_seen;
  logic                           void_now;
  logic                           void_any;

  // descriptor copy
  logic                           copy_valid;
  logic [STREAM_BITS-1:0]         copy_stream;
  logic [1:0]                     copy_slot;
  logic [VA_BITS-1:0]             copy_src_va;
  logic [VA_BITS-1:0]             copy_dst_va;
  logic [31:0]                    copy_length;
  logic                           copy_chain;
  logic [15:0]                    copy_desc_id;
  logic                           copy_hit;
  logic                           copy_overwritten;

  // fetch
  logic                           fetch_row;
  logic                           fetch_done_request;
  logic                           read_wait;
  logic                           read_row;
  logic                           fetch_complete;

  // chunk arithmetic
  logic [VA_BITS-1:0]             src_va;
  logic [VA_BITS-1:0]             dst_va;
  logic [31:0]                    remain;
  logic [12:0]                    src_room;
  logic [12:0]                    dst_room;
  logic [12:0]                    remain_clip;
  logic                           remain_small;
  logic [12:0]                    length;
  logic                           last;
  logic                           take;
  logic                           form1;
  logic                           src_below_dst;
  logic                           src_below_remain;
  logic                           dst_below_remain;
  logic                           cut_in_line;
  logic                           next_take;

  assign pick_index = pick_stream[STREAM_INDEX_BITS-1:0];
  assign stream_index = split_stream[STREAM_INDEX_BITS-1:0];

  // a chunk is formed while the table is full and waits in the allocation phase for a free entry, so that
  // the entry is refilled in the cycle after it frees
  assign pick_take = (phase == SPLIT_IDLE) & pick_valid;
  assign take = pick_take & (eligible[pick_index] | refresh[pick_index]);

  // a fault or kill on the stream voids the chunk in hand
  always_comb begin
    if (phase == SPLIT_IDLE) begin
      void_now = kill[pick_index] | (fault_valid & (fault_stream == pick_stream)) | (check_valid & (check_stream == pick_stream));
    end else begin
      void_now = kill[stream_index] | (fault_valid & (fault_stream == split_stream)) | (check_valid & (check_stream == split_stream));
    end
  end

  assign void_any = void_seen | void_now;

  // A chunk that ends at a page end of one side inside a line of the other side is followed at once by the stream's
  // next chunk, so that the two reach read issue and the aligner one after the other: a source line is then read
  // once, and a destination line leaves the aligner whole. Such a chunk may be a stream's third in the table.
  assign cut_in_line = ~last & (((length == dst_room) & ((src_va[5:0] + length[5:0]) != 6'd0))
      | ((length == src_room) & ((dst_va[5:0] + length[5:0]) != 6'd0)));
  assign next_take = (phase == SPLIT_NEXT) & followable[stream_index] & ~void_any;

  always_ff @(posedge clk) begin
    if (take) begin
      split_stream <= pick_stream;
      slot <= queue_head[pick_index];
      issue <= issue_fresh[pick_index] ? 32'd0 : issue_offset[pick_index];
      form <= eligible[pick_index];
    end else if (next_take) begin
      slot <= queue_head[stream_index];
      issue <= issue_fresh[stream_index] ? 32'd0 : issue_offset[stream_index];
      form <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      void_seen <= 1'b0;
    end else if (take) begin
      void_seen <= void_now;
    end else if (phase != SPLIT_IDLE) begin
      void_seen <= void_any;
    end
  end

  // copy of the last descriptor read
  assign copy_overwritten = cache_write_valid & (cache_write_slot == {copy_stream, copy_slot});
  assign copy_hit = copy_valid & (copy_stream == split_stream) & (copy_slot == slot) & ~copy_overwritten;

  assign cache_read_valid = (phase == SPLIT_FETCH) & ~fetch_done_request;
  assign cache_read_address = {split_stream, slot, fetch_row};
  assign fetch_complete = read_wait & read_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_wait <= 1'b0;
      fetch_row <= 1'b0;
      fetch_done_request <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      read_wait <= cache_read_valid & cache_read_grant;
      if ((phase == SPLIT_CHECK) & ~copy_hit) begin
        fetch_row <= 1'b0;
        fetch_done_request <= 1'b0;
        copy_valid <= 1'b0;
      end else begin
        if (cache_read_valid & cache_read_grant) begin
          fetch_row <= 1'b1;
          fetch_done_request <= fetch_row;
        end
        if (fetch_complete) begin
          copy_valid <= ~void_any;
        end else if (copy_overwritten) begin
          copy_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cache_read_valid & cache_read_grant) begin
      read_row <= fetch_row;
    end
    if ((phase == SPLIT_CHECK) & ~copy_hit) begin
      copy_stream <= split_stream;
      copy_slot <= slot;
    end
    if (read_wait & ~read_row) begin
      copy_src_va <= cache_read_data[63:0];
      copy_dst_va <= cache_read_data[127:64];
    end
    if (read_wait & read_row) begin
      copy_length <= cache_read_data[31:0];
      copy_chain <= cache_read_data[37];
      copy_desc_id <= cache_read_data[63:48];
    end
  end

  // the tag of a head descriptor goes back to the stream table whenever it is read
  assign head_id_valid = (fetch_complete | ((phase == SPLIT_CHECK) & copy_hit)) & ~void_any;
  assign head_id_stream = split_stream;
  assign head_id = fetch_complete ? cache_read_data[63:48] : copy_desc_id;

  // phases
  assign form1 = ((phase == SPLIT_CHECK) & copy_hit & form) | (phase == SPLIT_FORM1);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= SPLIT_IDLE;
    end else begin
      case (phase)
        SPLIT_IDLE: begin
          if (take) begin
            phase <= SPLIT_CHECK;
          end
        end
        SPLIT_CHECK: begin
          if (~copy_hit) begin
            phase <= SPLIT_FETCH;
          end else if (~form | (copy_length == 32'd0)) begin
            phase <= SPLIT_IDLE;
          end else begin
            phase <= SPLIT_FORM2;
          end
        end
        SPLIT_FETCH: begin
          if (fetch_complete) begin
            phase <= form ? SPLIT_FORM1 : SPLIT_IDLE;
          end
        end
        SPLIT_FORM1: begin
          if (copy_length == 32'd0) begin
            phase <= SPLIT_IDLE;
          end else begin
            phase <= SPLIT_FORM2;
          end
        end
        SPLIT_FORM2: begin
          phase <= SPLIT_FORM3;
        end
        SPLIT_FORM3: begin
          phase <= SPLIT_ALLOC;
        end
        SPLIT_NEXT: begin
          phase <= next_take ? SPLIT_CHECK : SPLIT_IDLE;
        end
        default: begin
          if (alloc_valid & cut_in_line) begin
            phase <= SPLIT_NEXT;
          end else if (alloc_ready | void_any) begin
            phase <= SPLIT_IDLE;
          end
        end
      endcase
    end
  end

  // a descriptor of length zero completes at once
  assign zero_valid = form1 & (copy_length == 32'd0) & ~void_any;
  assign zero_stream = split_stream;

  // chunk bounds: source page end, destination page end, descriptor end
  always_ff @(posedge clk) begin
    if (form1) begin
      src_va <= copy_src_va + {32'd0, issue};
      dst_va <= copy_dst_va + {32'd0, issue};
      remain <= copy_length - issue;
    end
    if (phase == SPLIT_FORM2) begin
      src_room <= 13'd4096 - {1'b0, src_va[11:0]};
      dst_room <= 13'd4096 - {1'b0, dst_va[11:0]};
      remain_small <= remain <= 32'd4096;
      remain_clip <= (remain <= 32'd4096) ? remain[12:0] : 13'd4096;
    end
    if (phase == SPLIT_FORM3) begin
      length <= src_below_dst ? (src_below_remain ? src_room : remain_clip) : (dst_below_remain ? dst_room : remain_clip);
      last <= remain_small & ~src_below_remain & ~dst_below_remain;
    end
  end

  assign src_below_dst = src_room < dst_room;
  assign src_below_remain = src_room < remain_clip;
  assign dst_below_remain = dst_room < remain_clip;

  // allocation
  assign alloc_valid = (phase == SPLIT_ALLOC) & alloc_ready & ~void_any;
  assign alloc_stream = split_stream;
  assign alloc_start = issue;
  assign alloc_issue_offset = issue + {19'd0, length};
  assign alloc_src_va = src_va;
  assign alloc_dst_va = dst_va;
  assign alloc_len = length;
  assign alloc_first = issue == 32'd0;
  assign alloc_last = last;
  assign alloc_chain = copy_chain;
  assign alloc_desc_id = copy_desc_id;
  assign alloc_slot = slot;

  // a chunk holds 1 to 4096 bytes and stays inside its source and destination pages
  a_chunk_bounds: assert property (@(posedge clk) disable iff (rst !== 1'b0) ~alloc_valid | ((length != 13'd0) & (length <= src_room) & (length <= dst_room) & (length <= remain_clip)));

  // cache reads are granted and their rows taken only while the descriptor is fetched
  a_cache_read_fetch: assert property (@(posedge clk) disable iff (rst !== 1'b0) ~(cache_read_valid & cache_read_grant) | (phase == SPLIT_FETCH));
  a_cache_read_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0) ~read_wait | (phase == SPLIT_FETCH));

  assign split_busy = phase != SPLIT_IDLE;
  assign busy = split_busy | pick_valid;

endmodule
