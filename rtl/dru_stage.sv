module dru_stage
  import dru_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // axi4 read data
  input  logic                 axi_rvalid,
  output logic                 axi_rready,
  input  logic [LINE_BITS-1:0] axi_rdata,
  input  logic [1:0]           axi_rresp,

  // source lines to the aligner
  output logic                 src_valid,
  input  logic                 src_ready,
  output logic [LINE_BITS-1:0] src_data,
  output logic                 src_error,

  // staging credit to read issue, one line per pulse
  output logic                 credit_return,

  output logic                 busy
);

  localparam int HALF_BITS = LINE_BITS / 2;

  logic                 rready;

  // r capture
  logic                 r_valid;
  logic [LINE_BITS-1:0] r_data;
  logic                 r_error;

  // gather register, holds a beat taken in a read cycle
  logic                 g_valid;
  logic [LINE_BITS-1:0] g_data;
  logic                 g_error;

  // the macros form a ring of 128 lines: even positions in bank a
  // (u_stage_0, u_stage_1), odd positions in bank b (u_stage_2, u_stage_3),
  // so any two consecutive lines sit in different banks
  logic                 write_phase;
  logic [6:0]           write_position;
  logic [6:0]           read_position;
  logic [7:0]           ring_count;
  logic                 error_a [64];
  logic                 error_b [64];

  // macro outputs hold the last pair read until the next read
  logic [1:0]           m_count;
  logic                 m_bank;
  logic                 m_error_a;
  logic                 m_error_b;

  // third line register and output register
  logic                 x_valid;
  logic [LINE_BITS-1:0] x_data;
  logic                 x_error;
  logic                 o_valid;
  logic [LINE_BITS-1:0] o_data;
  logic                 o_error;

  logic                 credit;

  // macro ports
  logic                 a_ce;
  logic                 a_we;
  logic [5:0]           a_addr;
  logic [LINE_BITS-1:0] a_wdata;
  logic [LINE_BITS-1:0] a_rdata;
  logic                 b_ce;
  logic                 b_we;
  logic [5:0]           b_addr;
  logic [LINE_BITS-1:0] b_wdata;
  logic [LINE_BITS-1:0] b_rdata;

  logic                 first_valid;
  logic                 second_valid;
  logic                 first_error;
  logic [1:0]           write_lines;
  logic                 write_a;
  logic                 write_b;
  logic                 a_gets_gather;
  logic                 b_gets_gather;
  logic [5:0]           write_addr_a;
  logic [5:0]           write_addr_b;
  logic [5:0]           read_addr_a;
  logic [5:0]           read_addr_b;
  logic                 write_error_a;
  logic                 write_error_b;

  logic                 pop;
  logic                 o_free;
  logic [LINE_BITS-1:0] m_first_data;
  logic [LINE_BITS-1:0] m_second_data;
  logic                 m_first_error;
  logic                 m_second_error;
  logic                 o_load;
  logic                 o_from_x;
  logic                 x_load;
  logic                 x_from_second;
  logic                 x_clear;
  logic [1:0]           m_taken;
  logic                 read_go;
  logic [1:0]           read_lines;
  logic                 read_a;
  logic                 read_b;

  // data bank clocks
  // The gather, third-line and output banks take their own gates, each opened by the valid that comes one
  // stage before their load, so that their inferred gates see a clock only in cycles in which they can load.
  logic                 gather_clk;
  logic                 x_clk;
  logic                 o_clk;

  dru_clock_gate u_gather_gate (
    .clk(clk),
    .enable(r_valid),
    .test_enable(scan_en),
    .gclk(gather_clk)
  );

  dru_clock_gate u_third_gate (
    .clk(clk),
    .enable(m_count != 2'd0),
    .test_enable(scan_en),
    .gclk(x_clk)
  );

  dru_clock_gate u_output_gate (
    .clk(clk),
    .enable(x_valid || (m_count != 2'd0)),
    .test_enable(scan_en),
    .gclk(o_clk)
  );

  // rready
  always_ff @(posedge clk) begin
    if (rst) begin
      rready <= 1'b0;
    end else begin
      rready <= 1'b1;
    end
  end

  assign axi_rready = rready;

  // r capture
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= axi_rvalid && rready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid && rready) begin
      r_data <= axi_rdata;
      r_error <= axi_rresp != 2'b00;
    end
  end

  // phase: write cycles alternate with read cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      write_phase <= 1'b1;
    end else begin
      write_phase <= !write_phase;
    end
  end

  // gather: a beat captured before a read cycle waits one cycle, then is
  // written with its successor or alone, so no beat waits for a partner
  always_ff @(posedge clk) begin
    if (rst) begin
      g_valid <= 1'b0;
    end else begin
      g_valid <= !write_phase && r_valid;
    end
  end

  always_ff @(posedge gather_clk) begin
    if (!write_phase && r_valid) begin
      g_data <= r_data;
      g_error <= r_error;
    end
  end

  // ring write: the gather line first, then the captured beat
  assign first_valid = g_valid || r_valid;
  assign second_valid = g_valid && r_valid;
  assign first_error = g_valid ? g_error : r_error;
  assign write_lines = 2'(first_valid) + 2'(second_valid);

  assign write_a = write_phase && ((first_valid && !write_position[0]) || (second_valid && write_position[0]));
  assign write_b = write_phase && ((first_valid && write_position[0]) || (second_valid && !write_position[0]));

  assign a_gets_gather = g_valid && !write_position[0];
  assign b_gets_gather = g_valid && write_position[0];

  assign write_addr_a = write_position[6:1] + 6'(write_position[0]);
  assign write_addr_b = write_position[6:1];

  assign a_wdata = a_gets_gather ? g_data : r_data;
  assign b_wdata = b_gets_gather ? g_data : r_data;

  assign write_error_a = write_position[0] ? r_error : first_error;
  assign write_error_b = write_position[0] ? first_error : r_error;

  always_ff @(posedge clk) begin
    if (write_a) begin
      error_a[write_addr_a] <= write_error_a;
    end
  end

  always_ff @(posedge clk) begin
    if (write_b) begin
      error_b[write_addr_b] <= write_error_b;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_position <= '0;
    end else if (write_phase && first_valid) begin
      write_position <= write_position + 7'(write_lines);
    end
  end

  // serializer: o takes x, else the first macro line; x takes what o leaves
  assign pop = o_valid && src_ready;
  assign o_free = !o_valid || pop;

  assign m_first_data = m_bank ? b_rdata : a_rdata;
  assign m_second_data = m_bank ? a_rdata : b_rdata;
  assign m_first_error = m_bank ? m_error_b : m_error_a;
  assign m_second_error = m_bank ? m_error_a : m_error_b;

  always_comb begin
    o_load = 1'b0;
    o_from_x = 1'b0;
    x_load = 1'b0;
    x_from_second = 1'b0;
    x_clear = 1'b0;
    m_taken = 2'd0;

    if (o_free) begin
      if (x_valid) begin
        o_load = 1'b1;
        o_from_x = 1'b1;
        if (m_count != 2'd0) begin
          x_load = 1'b1;
          m_taken = 2'd1;
        end else begin
          x_clear = 1'b1;
        end
      end else if (m_count != 2'd0) begin
        o_load = 1'b1;
        m_taken = 2'd1;
        if (m_count == 2'd2) begin
          x_load = 1'b1;
          x_from_second = 1'b1;
          m_taken = 2'd2;
        end
      end
    end else if (!x_valid && m_count != 2'd0) begin
      x_load = 1'b1;
      m_taken = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      o_valid <= 1'b0;
    end else if (o_free) begin
      o_valid <= o_load;
    end
  end

  always_ff @(posedge o_clk) begin
    if (o_load) begin
      o_data <= o_from_x ? x_data : m_first_data;
      o_error <= o_from_x ? x_error : m_first_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
    end else if (x_load) begin
      x_valid <= 1'b1;
    end else if (x_clear) begin
      x_valid <= 1'b0;
    end
  end

  always_ff @(posedge x_clk) begin
    if (x_load) begin
      x_data <= x_from_second ? m_second_data : m_first_data;
      x_error <= x_from_second ? m_second_error : m_first_error;
    end
  end

  // ring read: a pair, or a lone line, once the last pair has left the macro outputs
  assign read_go = !write_phase && (ring_count != 8'd0) && (m_count == m_taken);
  assign read_lines = (ring_count == 8'd1) ? 2'd1 : 2'd2;

  assign read_a = read_go && ((read_lines == 2'd2) || !read_position[0]);
  assign read_b = read_go && ((read_lines == 2'd2) || read_position[0]);

  assign read_addr_a = read_position[6:1] + 6'(read_position[0]);
  assign read_addr_b = read_position[6:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      m_count <= 2'd0;
    end else if (read_go) begin
      m_count <= read_lines;
    end else begin
      m_count <= m_count - m_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      m_bank <= read_position[0];
    end else if (m_taken == 2'd1) begin
      m_bank <= !m_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (read_a) begin
      m_error_a <= error_a[read_addr_a];
    end
  end

  always_ff @(posedge clk) begin
    if (read_b) begin
      m_error_b <= error_b[read_addr_b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_position <= '0;
    end else if (read_go) begin
      read_position <= read_position + 7'(read_lines);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_count <= '0;
    end else if (write_phase && first_valid) begin
      ring_count <= ring_count + 8'(write_lines);
    end else if (read_go) begin
      ring_count <= ring_count - 8'(read_lines);
    end
  end

  // macros
  assign a_ce = write_a || read_a;
  assign a_we = write_phase;
  assign a_addr = write_phase ? write_addr_a : read_addr_a;
  assign b_ce = write_b || read_b;
  assign b_we = write_phase;
  assign b_addr = write_phase ? write_addr_b : read_addr_b;

  dru_sram_sp #(
    .DEPTH(64),
    .WIDTH(HALF_BITS)
  ) u_stage_0 (
    .clk(clk),
    .ce(a_ce),
    .we(a_we),
    .addr(a_addr),
    .wdata(a_wdata[HALF_BITS-1:0]),
    .rdata(a_rdata[HALF_BITS-1:0])
  );

  dru_sram_sp #(
    .DEPTH(64),
    .WIDTH(HALF_BITS)
  ) u_stage_1 (
    .clk(clk),
    .ce(a_ce),
    .we(a_we),
    .addr(a_addr),
    .wdata(a_wdata[LINE_BITS-1:HALF_BITS]),
    .rdata(a_rdata[LINE_BITS-1:HALF_BITS])
  );

  dru_sram_sp #(
    .DEPTH(64),
    .WIDTH(HALF_BITS)
  ) u_stage_2 (
    .clk(clk),
    .ce(b_ce),
    .we(b_we),
    .addr(b_addr),
    .wdata(b_wdata[HALF_BITS-1:0]),
    .rdata(b_rdata[HALF_BITS-1:0])
  );

  dru_sram_sp #(
    .DEPTH(64),
    .WIDTH(HALF_BITS)
  ) u_stage_3 (
    .clk(clk),
    .ce(b_ce),
    .we(b_we),
    .addr(b_addr),
    .wdata(b_wdata[LINE_BITS-1:HALF_BITS]),
    .rdata(b_rdata[LINE_BITS-1:HALF_BITS])
  );

  // outputs
  assign src_valid = o_valid;
  assign src_data = o_data;
  assign src_error = o_error;

  // credit returns as each line leaves for the aligner
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  assign credit_return = credit;

  assign busy = r_valid || g_valid || (ring_count != 8'd0) || (m_count != 2'd0) || x_valid || o_valid || credit;

  // invariants
  ring_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) ring_count <= 8'd128);
  gather_empty_at_read: assert property (@(posedge clk) disable iff (rst !== 1'b0) write_phase || !g_valid);

  // staging macros: a write cycle stores a captured line, and a read cycle loads m_count once the serializer has
  // taken every line of the previous read
  stage_access: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(a_ce || b_ce) || (write_phase ? first_valid : read_go));
  // a bank loads only under its open gate
  third_gate_open: assert property (@(posedge clk) disable iff (rst !== 1'b0) !x_load || (m_count != 2'd0));
  output_gate_open: assert property (@(posedge clk) disable iff (rst !== 1'b0) !o_load || x_valid || (m_count != 2'd0));
  stage_read_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0) !((a_ce && !a_we) || (b_ce && !b_we)) || (read_go && (m_count == m_taken)));

endmodule
