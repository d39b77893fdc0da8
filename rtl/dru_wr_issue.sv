module dru_wr_issue
  import dru_pkg::*;
#(
  parameter int NUM_STREAMS = 32
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // full lines from the aligner; the mask is all ones and the flags are not needed here
  input  logic                      full_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  line_t                     line,
  // verilator lint_on UNUSEDSIGNAL
  output logic                      full_afull,

  // candidate slots against a line arriving at the held unit
  output logic [CAND_SLOTS-1:0]     age_older,
  output logic [CAND_SLOTS-1:0]     age_live,

  // ordering match
  output logic                      match_valid,
  output logic [LINE_ADDR_BITS-1:0] match_addr,
  input  logic                      match_hit,

  // priority lines from the held unit
  input  logic                      prio_valid,
  output logic                      prio_ready,
  input  logic                      prio_urgent,
  input  logic [LINE_ADDR_BITS-1:0] prio_addr,
  input  logic [LINE_BITS-1:0]      prio_data,
  input  logic [LINE_BYTES-1:0]     prio_strb,
  input  logic [STREAM_BITS-1:0]    prio_stream,

  input  logic [NUM_STREAMS-1:0]    held_busy,

  // axi4 write address
  output logic                      axi_awvalid,
  input  logic                      axi_awready,
  output logic [PA_BITS-1:0]        axi_awaddr,
  output logic [7:0]                axi_awlen,
  output logic [2:0]                axi_awsize,
  output logic [1:0]                axi_awburst,
  output logic [AXI_ID_BITS-1:0]    axi_awid,
  output logic [3:0]                axi_awcache,
  output logic [2:0]                axi_awprot,

  // axi4 write data
  output logic                      axi_wvalid,
  input  logic                      axi_wready,
  output logic [LINE_BITS-1:0]      axi_wdata,
  output logic [LINE_BYTES-1:0]     axi_wstrb,
  output logic                      axi_wlast,

  // axi4 write response
  input  logic                      axi_bvalid,
  output logic                      axi_bready,
  input  logic [1:0]                axi_bresp,

  // to the stream table
  output logic [NUM_STREAMS-1:0]    wr_busy,
  output logic                      wr_err_valid,
  output logic [STREAM_BITS-1:0]    wr_err_stream,

  output logic                      busy
);

  localparam int STREAM_INDEX_BITS = $clog2(NUM_STREAMS);
  localparam int SLOTS = CAND_SLOTS;
  localparam int RUNS = 32;
  localparam int RUN_BITS = $clog2(RUNS);
  localparam int MAX_OUTSTANDING = 128;

  // candidate queue
  logic [SLOTS-1:0][LINE_ADDR_BITS-1:0] cand_addr;
  logic [SLOTS-1:0][LINE_BITS-1:0] cand_data;
  logic [SLOTS-1:0][STREAM_BITS-1:0] cand_stream;
  logic [SLOTS-1:0]          cand_live;
  logic [2:0]                cand_write;
  logic [2:0]                cand_read;
  logic [2:0]                cand_count;
  logic                      afull_q;
  logic [LINE_ADDR_BITS-1:0] head_addr;

  // aw and w registers
  logic                      aw_valid_q;
  logic [PA_BITS-1:0]        aw_addr_q;
  logic                      w_valid_q;
  logic [LINE_BITS-1:0]      w_data_q;
  logic [LINE_BYTES-1:0]     w_strb_q;
  logic                      issue_valid_q;
  logic [STREAM_BITS-1:0]    issue_stream_q;
  logic                      run_q;

  // write response tracking
  logic [RUNS-1:0][STREAM_BITS-1:0] run_stream;
  logic [RUNS-1:0][7:0] run_count;
  logic [RUNS-1:0]           run_live;
  logic [RUN_BITS-1:0]       run_head;
  logic [RUN_BITS-1:0]       run_tail;
  logic [RUN_BITS:0]         run_used;
  logic [7:0]                outstanding;
  logic                      b_valid_q;
  logic [1:0]                b_resp_q;
  logic                      err_valid_q;
  logic [STREAM_BITS-1:0]    err_stream_q;
  logic [NUM_STREAMS-1:0]    wr_busy_q;

  logic                      cand_push;
  logic                      cand_pop;
  logic                      cand_present;
  logic                      port_free;
  logic                      track_ok;
  logic                      prio_pick;
  logic                      cand_pick;
  logic                      issue;
  logic [2:0]                next_read;
  logic [2:0]                next_write;
  // slot reads by pointer; a pointer value past the last slot reads zero
  logic [LINE_ADDR_BITS-1:0] read_addr;
  logic [LINE_BITS-1:0]      read_data;
  logic [STREAM_BITS-1:0]    read_stream;
  logic [LINE_ADDR_BITS-1:0] next_addr;
  logic                      write_live;

  // data bank clocks
  // The candidate slots open on a full line from the aligner, the write registers while a line can be issued.
  logic                      cand_clk;
  logic                      write_clk;

  dru_clock_gate u_candidate_gate (
    .clk(clk),
    .enable(full_valid),
    .test_enable(scan_en),
    .gclk(cand_clk)
  );

  dru_clock_gate u_write_gate (
    .clk(clk),
    .enable(cand_present | prio_valid),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  // candidate queue
  assign cand_push = full_valid;
  assign cand_present = |cand_live;
  assign next_read = (cand_read == 3'(SLOTS - 1)) ? 3'd0 : cand_read + 3'd1;
  assign next_write = (cand_write == 3'(SLOTS - 1)) ? 3'd0 : cand_write + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_live <= '0;
      cand_write <= '0;
      cand_read <= '0;
      cand_count <= '0;
      afull_q <= 1'b0;
    end else begin
      for (int j = 0; j < SLOTS; j++) begin
        if (cand_push & (cand_write == 3'(j))) begin
          cand_live[j] <= 1'b1;
        end else if (cand_pop & (cand_read == 3'(j))) begin
          cand_live[j] <= 1'b0;
        end
      end
      if (cand_push) begin
        cand_write <= next_write;
      end
      if (cand_pop) begin
        cand_read <= next_read;
      end
      cand_count <= cand_count + 3'(cand_push) - 3'(cand_pop);
      afull_q <= (cand_count + 3'(cand_push) - 3'(cand_pop)) >= 3'(SLOTS - 1);
    end
  end

  assign full_afull = afull_q;

  always_ff @(posedge cand_clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (cand_push & (cand_write == 3'(j))) begin
        cand_addr[j] <= line.addr;
        cand_data[j] <= line.data;
        cand_stream[j] <= line.stream;
      end
    end
  end

  always_comb begin
    read_addr = '0;
    read_data = '0;
    read_stream = '0;
    next_addr = '0;
    write_live = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      if (cand_read == 3'(j)) begin
        read_addr = cand_addr[j];
        read_data = cand_data[j];
        read_stream = cand_stream[j];
      end
      if (next_read == 3'(j)) begin
        next_addr = cand_addr[j];
      end
      if (cand_write == 3'(j)) begin
        write_live = cand_live[j];
      end
    end
  end

  // a copy of the head address keeps the match path free of the slot mux
  always_ff @(posedge clk) begin
    if (cand_pop) begin
      head_addr <= (cand_count >= 3'd2) ? next_addr : line.addr;
    end else if (~cand_present) begin
      head_addr <= line.addr;
    end
  end

  assign match_valid = cand_present;
  assign match_addr = head_addr;

  // age of a line arriving at the held unit
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      age_older[j] = cand_live[j] & (cand_addr[j] == line.addr);
    end
  end

  assign age_live = cand_live;

  // write port arbitration
  assign track_ok = ((RUN_BITS+1)'(run_used) + (RUN_BITS+1)'(issue_valid_q) < (RUN_BITS+1)'(RUNS))
                  & (9'(outstanding) + 9'(issue_valid_q) < 9'(MAX_OUTSTANDING));
  assign port_free = run_q & (~aw_valid_q | axi_awready) & (~w_valid_q | axi_wready) & track_ok;

  // a stalled candidate, an empty queue or a line waiting too long gives the port to the priority queue
  assign prio_pick = prio_valid & (~cand_present | match_hit | prio_urgent);
  assign cand_pick = cand_present & ~match_hit & ~(prio_valid & prio_urgent);
  assign issue = port_free & (prio_pick | cand_pick);
  assign prio_ready = port_free & prio_pick;
  assign cand_pop = port_free & cand_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
      issue_valid_q <= 1'b0;
      run_q <= 1'b0;
    end else begin
      run_q <= 1'b1;
      aw_valid_q <= issue | (aw_valid_q & ~axi_awready);
      w_valid_q <= issue | (w_valid_q & ~axi_wready);
      issue_valid_q <= issue;
    end
  end

  always_ff @(posedge write_clk) begin
    if (issue) begin
      aw_addr_q <= prio_pick ? {prio_addr, 6'd0} : {read_addr, 6'd0};
      w_data_q <= prio_pick ? prio_data : read_data;
      w_strb_q <= prio_pick ? prio_strb : '1;
      issue_stream_q <= prio_pick ? prio_stream : read_stream;
    end
  end

  assign axi_awvalid = aw_valid_q;
  assign axi_awaddr = aw_addr_q;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd6;
  assign axi_awburst = 2'b01;
  assign axi_awid = '0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;
  assign axi_wvalid = w_valid_q;
  assign axi_wdata = w_data_q;
  assign axi_wstrb = w_strb_q;
  assign axi_wlast = 1'b1;
  assign axi_bready = run_q;

  // responses
  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= axi_bvalid & run_q;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid) begin
      b_resp_q <= axi_bresp;
    end
  end

  // run-length queue of (stream, writes), filled one cycle after issue
  logic [RUN_BITS-1:0] run_last;
  logic       head_done;
  logic       join_last;
  logic       run_new;
  logic       run_join;

  assign run_last = run_tail - RUN_BITS'(1);
  assign head_done = b_valid_q & (run_count[run_head] == 8'd1);
  assign join_last = run_live[run_last] & (run_stream[run_last] == issue_stream_q)
                   & ~(head_done & (run_last == run_head));
  assign run_new = issue_valid_q & ~join_last;
  assign run_join = issue_valid_q & join_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_live <= '0;
      run_head <= '0;
      run_tail <= '0;
      run_used <= '0;
      outstanding <= '0;
    end else begin
      for (int i = 0; i < RUNS; i++) begin
        if (run_new & (run_tail == RUN_BITS'(i))) begin
          run_live[i] <= 1'b1;
        end else if (head_done & (run_head == RUN_BITS'(i))) begin
          run_live[i] <= 1'b0;
        end
      end
      if (run_new) begin
        run_tail <= run_tail + RUN_BITS'(1);
      end
      if (head_done) begin
        run_head <= run_head + RUN_BITS'(1);
      end
      run_used <= run_used + (RUN_BITS+1)'(run_new) - (RUN_BITS+1)'(head_done);
      outstanding <= outstanding + 8'(issue_valid_q) - 8'(b_valid_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RUNS; i++) begin
      if (run_new & (run_tail == RUN_BITS'(i))) begin
        run_stream[i] <= issue_stream_q;
        run_count[i] <= 8'd1;
      end else if ((run_join & (run_last == RUN_BITS'(i))) | (b_valid_q & (run_head == RUN_BITS'(i)))) begin
        run_count[i] <= run_count[i] + 8'(run_join & (run_last == RUN_BITS'(i)))
                      - 8'(b_valid_q & (run_head == RUN_BITS'(i)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid_q <= 1'b0;
    end else begin
      err_valid_q <= b_valid_q & (b_resp_q != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid_q) begin
      err_stream_q <= run_stream[run_head];
    end
  end

  assign wr_err_valid = err_valid_q;
  assign wr_err_stream = err_stream_q;

  // streams with a line here or in the held unit, or a write without its response
  logic [NUM_STREAMS-1:0] own_busy;

  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      own_busy[s] = issue_valid_q & (issue_stream_q[STREAM_INDEX_BITS-1:0] == STREAM_INDEX_BITS'(s));
      for (int j = 0; j < SLOTS; j++) begin
        own_busy[s] = own_busy[s]
                    | (cand_live[j] & (cand_stream[j][STREAM_INDEX_BITS-1:0] == STREAM_INDEX_BITS'(s)));
      end
      for (int i = 0; i < RUNS; i++) begin
        own_busy[s] = own_busy[s]
                    | (run_live[i] & (run_stream[i][STREAM_INDEX_BITS-1:0] == STREAM_INDEX_BITS'(s)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_busy_q <= '0;
    end else begin
      wr_busy_q <= own_busy | held_busy;
    end
  end

  assign wr_busy = wr_busy_q;

  assign busy = cand_present | aw_valid_q | w_valid_q | issue_valid_q | |run_live | b_valid_q | err_valid_q
              | |wr_busy_q | |held_busy;

  // assertions
  a_write_gate_open: assert property (@(posedge clk) disable iff (rst !== 1'b0) !issue | cand_present | prio_valid);
  a_cand_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(cand_push & write_live));

  a_full_mask: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(full_valid & ~&line.mask));

  a_match_stall: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(cand_pop & match_hit));

  a_response_tracked: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(b_valid_q & ~run_live[run_head]));

  a_outstanding: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    outstanding <= 8'(MAX_OUTSTANDING));

endmodule
