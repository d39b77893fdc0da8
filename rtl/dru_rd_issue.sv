module dru_rd_issue
  import dru_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // chunks from the splitter
  input  logic                      chunk_valid,
  output logic                      chunk_ready,
  input  chunk_t                    chunk,

  // axi4 read address
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [PA_BITS-1:0]        axi_araddr,
  output logic [7:0]                axi_arlen,
  output logic [2:0]                axi_arsize,
  output logic [1:0]                axi_arburst,
  output logic [AXI_ID_BITS-1:0]    axi_arid,
  output logic [3:0]                axi_arcache,
  output logic [2:0]                axi_arprot,

  // staging credit, one line per pulse
  input  logic                      credit_return,

  // chunk queue to the aligner
  output logic                      info_valid,
  input  logic                      info_ready,
  output logic [STREAM_BITS-1:0]    info_stream,
  output logic [LINE_ADDR_BITS-1:0] info_dst_line,
  output logic [5:0]                info_src_offset,
  output logic [5:0]                info_dst_offset,
  output logic [12:0]               info_len,
  output logic                      info_desc_last,
  output logic                      info_chain,
  output logic                      info_cont,
  output logic                      info_join,

  output logic                      busy
);

  localparam int STAGE_LINES = 128;
  localparam int BURST_LINES = 16;
  localparam int QUEUE_DEPTH = 16;
  localparam int INFO_BITS = STREAM_BITS + LINE_ADDR_BITS + 6 + 6 + 13 + 4;

  // current chunk being cut into bursts
  logic                      cur_valid;
  logic [LINE_ADDR_BITS-1:0] cur_line;
  logic [6:0]                cur_left;

  // staging credit in lines
  logic [7:0]                credit;

  // ar output register and skid entry
  logic                      ar_valid;
  logic [LINE_ADDR_BITS-1:0] ar_line;
  logic [3:0]                ar_len;
  logic                      skid_valid;
  logic [LINE_ADDR_BITS-1:0] skid_line;
  logic [3:0]                skid_len;

  // chunk queue
  logic [INFO_BITS-1:0]      queue [QUEUE_DEPTH];
  logic [3:0]                write_pointer;
  logic [3:0]                read_pointer;
  logic [4:0]                queue_count;

  logic [4:0]                burst_lines;
  logic                      last_burst;
  logic                      issue;
  logic                      take;
  logic                      pop;
  logic                      ar_free;
  logic [6:0]                chunk_last_line;
  logic [INFO_BITS-1:0]      chunk_info;
  logic [INFO_BITS-1:0]      head_info;

  // the chunk taken last: its stream, whether its descriptor goes on, and on each side the line of its last byte
  // and the offset of the byte after it
  logic                      prev_open;
  logic [STREAM_BITS-1:0]    prev_stream;
  logic [LINE_ADDR_BITS-1:0] prev_end_line;
  logic [5:0]                prev_end_offset;
  logic [LINE_ADDR_BITS-1:0] prev_dst_end_line;
  logic [5:0]                prev_dst_end_offset;
  logic [5:0]                chunk_end_offset;
  logic [5:0]                chunk_dst_end_offset;
  logic [6:0]                chunk_dst_last_line;
  logic                      follows;
  logic                      cont;
  logic                      dst_join;

  // burst size and issue
  assign burst_lines = (cur_left > 7'(BURST_LINES)) ? 5'(BURST_LINES) : cur_left[4:0];

  assign last_burst = cur_left <= 7'(BURST_LINES);

  assign issue = cur_valid && !skid_valid && (credit >= 8'(burst_lines));

  // chunk intake
  assign chunk_ready = (!cur_valid || (issue && last_burst)) && (queue_count != 5'(QUEUE_DEPTH));

  assign take = chunk_valid && chunk_ready;

  assign chunk_last_line = 7'((13'(chunk.src_pa[5:0]) + chunk.len - 13'd1) >> 6);
  assign chunk_end_offset = 6'(13'(chunk.src_pa[5:0]) + chunk.len);

  assign chunk_dst_end_offset = 6'(13'(chunk.dst_pa[5:0]) + chunk.len);
  assign chunk_dst_last_line = 7'((13'(chunk.dst_pa[5:0]) + chunk.len - 13'd1) >> 6);

  // A chunk that goes on from the chunk taken just before it, in the same descriptor and inside the source line
  // where that chunk ended, does not read that line again: the aligner still carries its bytes. One that goes on
  // inside the destination line where that chunk ended may have that line joined in the aligner. The splitter
  // forms such a chunk right after the one before it, so the two leave the chunk table one after the other.
  assign follows = prev_open && (chunk.stream == prev_stream) && !chunk.desc_first;
  assign cont = follows && (chunk.src_pa[PA_BITS-1:6] == prev_end_line) && (chunk.src_pa[5:0] == prev_end_offset)
      && (prev_end_offset != 6'd0);
  assign dst_join = follows && (chunk.dst_pa[PA_BITS-1:6] == prev_dst_end_line) && (chunk.dst_pa[5:0] == prev_dst_end_offset)
      && (prev_dst_end_offset != 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (take) begin
      cur_valid <= !cont || (chunk_last_line != 7'd0);
    end else if (issue && last_burst) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cur_line <= chunk.src_pa[PA_BITS-1:6] + LINE_ADDR_BITS'(cont);
      cur_left <= chunk_last_line + 7'(!cont);
    end else if (issue) begin
      cur_line <= cur_line + LINE_ADDR_BITS'(BURST_LINES);
      cur_left <= cur_left - 7'(BURST_LINES);
    end
  end

  // credit
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 8'(STAGE_LINES);
    end else if (issue || credit_return) begin
      credit <= credit - (issue ? 8'(burst_lines) : 8'd0) + 8'(credit_return);
    end
  end

  // ar register with one skid entry, so that issue never waits on arready
  assign ar_free = !ar_valid || axi_arready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid <= 1'b0;
    end else if (ar_free) begin
      ar_valid <= skid_valid || issue;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_free && skid_valid) begin
      ar_line <= skid_line;
      ar_len <= skid_len;
    end else if (ar_free && issue) begin
      ar_line <= cur_line;
      ar_len <= 4'(burst_lines - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !ar_free;
    end else begin
      skid_valid <= issue && !ar_free;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && !ar_free) begin
      skid_line <= cur_line;
      skid_len <= 4'(burst_lines - 5'd1);
    end
  end

  assign axi_arvalid = ar_valid;
  assign axi_araddr = {ar_line, 6'd0};
  assign axi_arlen = {4'd0, ar_len};
  assign axi_arsize = 3'd6;
  assign axi_arburst = 2'b01;
  assign axi_arid = '0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;

  // chunk queue
  assign chunk_info = {chunk.stream, chunk.dst_pa[PA_BITS-1:6], chunk.src_pa[5:0], chunk.dst_pa[5:0], chunk.len, chunk.desc_last, chunk.chain, cont, dst_join};

  assign pop = info_valid && info_ready;

  // The queue bank opens only while a chunk is offered and the current one is on its last burst. A chunk waits
  // at the port while staging credit holds back the current one, which at quarter load is most cycles.
  logic queue_clk;

  dru_clock_gate u_queue_gate (
    .clk(clk),
    .enable(chunk_valid && (!cur_valid || last_burst)),
    .test_enable(scan_en),
    .gclk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (take) begin
      queue[write_pointer] <= chunk_info;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (take) begin
      prev_stream <= chunk.stream;
      prev_end_line <= chunk.src_pa[PA_BITS-1:6] + LINE_ADDR_BITS'(chunk_last_line);
      prev_end_offset <= chunk_end_offset;
      prev_dst_end_line <= chunk.dst_pa[PA_BITS-1:6] + LINE_ADDR_BITS'(chunk_dst_last_line);
      prev_dst_end_offset <= chunk_dst_end_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_open <= 1'b0;
    end else if (take) begin
      prev_open <= !chunk.desc_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (take) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else if (take != pop) begin
      queue_count <= take ? queue_count + 5'd1 : queue_count - 5'd1;
    end
  end

  assign head_info = queue[read_pointer];

  assign info_valid = queue_count != 5'd0;
  assign {info_stream, info_dst_line, info_src_offset, info_dst_offset, info_len, info_desc_last, info_chain, info_cont, info_join} = head_info;

  // busy
  assign busy = cur_valid || ar_valid || skid_valid || (queue_count != 5'd0) || (credit != 8'(STAGE_LINES));

  cont_line: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(take && cont) || (chunk.src_pa[5:0] != 6'd0));
  queue_gate_open: assert property (@(posedge clk) disable iff (rst !== 1'b0) !take || !cur_valid || last_burst);

  // invariants
  credit_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) credit <= 8'(STAGE_LINES));
  queue_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) queue_count <= 5'(QUEUE_DEPTH));

endmodule
