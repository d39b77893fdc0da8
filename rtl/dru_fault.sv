module dru_fault
  import dru_pkg::*;
#(
  parameter int NUM_STREAMS = 32
) (
  input  logic                           clk,
  input  logic                           rst,

  // faulting response with its entry
  input  logic                           fault_valid,
  input  logic [TAG_BITS-1:0]            fault_tag,
  input  logic [STREAM_BITS-1:0]         fault_stream,
  input  logic [31:0]                    fault_start,
  input  logic [11:0]                    fault_src_offset,
  input  logic [11:0]                    fault_dst_offset,
  input  logic [15:0]                    fault_desc_id,
  input  logic [1:0]                     fault_slot,

  // stream table views
  input  logic [NUM_STREAMS-1:0][2:0]    stream_state,
  input  logic [NUM_STREAMS-1:0]         stop_valid,
  input  logic [NUM_STREAMS-1:0][31:0]   stop_offset,
  input  logic [NUM_STREAMS-1:0][1:0]    stop_side,
  input  logic [NUM_STREAMS-1:0][15:0]   head_desc_id,
  input  logic [NUM_STREAMS-1:0]         error_raise,
  input  logic [NUM_STREAMS-1:0][1:0]    error_raise_kind,

  // stop byte update
  output logic                           stop_write_valid,
  output logic [STREAM_BITS-1:0]         stop_write_stream,
  output logic                           stop_write_lower,
  output logic [31:0]                    stop_write_offset,
  output logic [1:0]                     stop_write_side,

  // fault register, seen by the splitter
  output logic                           check_valid,
  output logic [STREAM_BITS-1:0]         check_stream,

  // tags given back to the chunk table
  output logic                           release_valid,
  output logic [TAG_BITS-1:0]            release_tag,
  output logic                           send_valid,
  output logic [TAG_BITS-1:0]            send_tag,

  // entry read for the page request
  output logic [TAG_BITS-1:0]            prq_tag,
  input  logic [STREAM_BITS-1:0]         prq_stream,
  input  logic [VPN_BITS-1:0]            prq_vpn,
  input  logic [15:0]                    prq_desc_id,
  input  logic [31:0]                    prq_start,

  // checkpoint pointer and page offset
  output logic                           ckpt_write_valid,
  output logic [$clog2(NUM_STREAMS)-1:0] ckpt_write_stream,
  output logic [17:0]                    dptr_write_data,
  output logic [25:0]                    poff_write_data,

  // page request port
  output logic                           prq_valid,
  input  logic                           prq_ready,
  output logic [127:0]                   prq_data,

  // streams with an error or a page request still to send
  output logic [NUM_STREAMS-1:0]         request_waiting,

  output logic                           busy
);

  localparam int STREAM_INDEX_BITS = $clog2(NUM_STREAMS);

  // fault register
  logic [TAG_BITS-1:0]            check_tag;
  logic [31:0]                    check_start;
  logic [11:0]                    check_src_offset;
  logic [11:0]                    check_dst_offset;
  logic [15:0]                    check_desc_id;
  logic [1:0]                     check_slot;
  logic [STREAM_INDEX_BITS-1:0]   check_index;
  logic                           check_active;
  logic                           check_lower;
  logic                           check_equal;
  logic                           raise;
  logic [1:0]                     check_side;

  // fault queue, one place per tag
  logic [15:0][TAG_BITS-1:0]      queue;
  logic [3:0]                     queue_head;
  logic [3:0]                     queue_tail;
  logic [4:0]                     queue_count;

  // pending errors
  logic [NUM_STREAMS-1:0]         error_pending;
  logic [NUM_STREAMS-1:0][1:0]    error_kind;
  logic                           error_found;
  logic [STREAM_INDEX_BITS-1:0]   error_index;
  logic                           error_turn;

  // output
  logic                           fault_available;
  logic                           pick_fault;
  logic                           pick_error;
  logic                           prq_load;
  logic [127:0]                   fault_word;
  logic [127:0]                   error_word;

  // cycle 2: fault register
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= fault_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fault_valid) begin
      check_tag <= fault_tag;
      check_stream <= fault_stream;
      check_start <= fault_start;
      check_src_offset <= fault_src_offset;
      check_dst_offset <= fault_dst_offset;
      check_desc_id <= fault_desc_id;
      check_slot <= fault_slot;
    end
  end

  // stop byte: lowered by a fault before it, kept by one after it
  assign check_index = check_stream[STREAM_INDEX_BITS-1:0];
  assign check_active = (stream_state[check_index] == ST_RUN) | (stream_state[check_index] == ST_STOPPING);
  assign check_lower = check_active & (~stop_valid[check_index] | (check_start < stop_offset[check_index]));
  assign check_equal = check_active & stop_valid[check_index] & (check_start == stop_offset[check_index]);
  assign raise = check_valid & (check_lower | check_equal);
  assign check_side = check_tag[0] ? 2'b10 : 2'b01;

  assign stop_write_valid = raise;
  assign stop_write_stream = check_stream;
  assign stop_write_lower = check_lower;
  assign stop_write_offset = check_start;
  assign stop_write_side = check_side;

  // a fault that raises no request gives its tag back at once
  assign release_valid = check_valid & ~raise;
  assign release_tag = check_tag;

  // cycle 3: checkpoint pointer and page offset
  always_ff @(posedge clk) begin
    if (rst) begin
      ckpt_write_valid <= 1'b0;
    end else begin
      ckpt_write_valid <= raise;
    end
  end

  always_ff @(posedge clk) begin
    if (raise) begin
      ckpt_write_stream <= check_index;
      dptr_write_data <= {check_slot, check_desc_id};
      poff_write_data <= {check_lower ? check_side : (check_side | stop_side[check_index]), check_dst_offset, check_src_offset};
    end
  end

  // fault queue
  assign fault_available = queue_count != 5'd0;
  assign prq_tag = queue[queue_head];

  always_ff @(posedge clk) begin
    if (raise) begin
      queue[queue_tail] <= check_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (raise) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (prq_load & pick_fault) begin
        queue_head <= queue_head + 4'd1;
      end
      queue_count <= queue_count + {4'd0, raise} - {4'd0, prq_load & pick_fault};
    end
  end

  // pending errors, one bit per stream
  always_comb begin
    error_found = 1'b0;
    error_index = '0;
    for (int i = NUM_STREAMS - 1; i >= 0; i--) begin
      if (error_pending[i]) begin
        error_found = 1'b1;
        error_index = i[STREAM_INDEX_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_STREAMS; i++) begin
      if (rst) begin
        error_pending[i] <= 1'b0;
      end else if (error_raise[i]) begin
        error_pending[i] <= 1'b1;
      end else if (prq_load & pick_error & (error_index == i[STREAM_INDEX_BITS-1:0])) begin
        error_pending[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_STREAMS; i++) begin
      if (error_raise[i]) begin
        error_kind[i] <= error_raise_kind[i];
      end
    end
  end

  // page request output takes the fault queue and the errors in turn
  assign pick_fault = fault_available & (~error_found | ~error_turn);
  assign pick_error = error_found & ~pick_fault;
  assign prq_load = (~prq_valid | prq_ready) & (fault_available | error_found);

  assign fault_word = {8'd0, prq_start, prq_desc_id, PRQ_FAULT, prq_tag[0], prq_stream, prq_vpn, 12'd0};
  assign error_word = {8'd0, 32'd0, head_desc_id[error_index], error_kind[error_index], 1'b0, STREAM_BITS'(error_index), 64'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      prq_valid <= 1'b0;
      error_turn <= 1'b0;
    end else if (prq_load) begin
      prq_valid <= 1'b1;
      error_turn <= pick_fault;
    end else if (prq_ready) begin
      prq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prq_load) begin
      prq_data <= pick_fault ? fault_word : error_word;
    end
  end

  // the stream field sits at the same place in both words
  always_comb begin
    for (int i = 0; i < NUM_STREAMS; i++) begin
      request_waiting[i] = error_pending[i] | (prq_valid & (prq_data[64 +: STREAM_BITS] == i[STREAM_BITS-1:0]));
    end
  end

  assign send_valid = prq_load & pick_fault;
  assign send_tag = prq_tag;

  assign busy = fault_valid | check_valid | ckpt_write_valid | fault_available | (error_pending != '0) | (error_raise != '0) | prq_valid;

  // one place per tag, so the queue never overflows
  a_queue_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) (queue_count <= 5'd16) & ~(raise & (queue_count == 5'd16)));

endmodule
