module dru_align
  import dru_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // source lines from staging
  input  logic                      src_valid,
  output logic                      src_ready,
  input  logic [LINE_BITS-1:0]      src_data,
  input  logic                      src_error,

  // chunk queue from read issue
  input  logic                      info_valid,
  output logic                      info_ready,
  input  logic [STREAM_BITS-1:0]    info_stream,
  input  logic [LINE_ADDR_BITS-1:0] info_dst_line,
  input  logic [5:0]                info_src_offset,
  input  logic [5:0]                info_dst_offset,
  input  logic [12:0]               info_len,
  input  logic                      info_desc_last,
  input  logic                      info_chain,
  input  logic                      info_cont,
  input  logic                      info_join,

  // destination lines
  output line_t                     line,
  output logic                      full_valid,
  input  logic                      full_afull,
  output logic                      part_valid,
  input  logic                      part_afull,

  // chunk done and read errors
  output logic                      done_valid,
  output logic                      done_two,
  output logic [STREAM_BITS-1:0]    done_stream,
  output logic                      rd_err_valid,
  output logic [STREAM_BITS-1:0]    rd_err_stream,

  output logic                      busy
);

  localparam int PAGE_BITS = LINE_ADDR_BITS - 6;

  // line description without data
  typedef struct packed {
    logic [STREAM_BITS-1:0] stream;
    logic [PAGE_BITS-1:0]   page;
    logic [5:0]             index;
    logic [5:0]             low;
    logic [5:0]             high;
    logic                   first;
    logic                   last;
    logic                   desc_last;
    logic                   chain;
    logic                   error;
    logic                   ends_prev;
  } meta_t;

  // current chunk, loaded from the chunk queue
  logic                   cc_valid;
  logic [STREAM_BITS-1:0] cc_stream;
  logic [PAGE_BITS-1:0]   cc_page;
  logic [5:0]             cc_first_index;
  logic [5:0]             cc_dst_offset;
  logic [5:0]             cc_dst_end;
  logic [5:0]             cc_rotate;
  logic                   cc_early;
  logic [5:0]             cc_src_last;
  logic [5:0]             cc_dst_last;
  logic                   cc_flush;
  logic                   cc_desc_last;
  logic                   cc_chain;
  logic                   cc_joined;
  logic                   cc_carried;
  logic [5:0]             src_index;

  // stage a: word rotation done, line events described
  logic                   a_valid;
  logic [LINE_BITS-1:0]   a_data;
  logic [5:0]             a_rotate;
  logic                   a_f_present;
  logic                   a_f_pure;
  meta_t                  a_f;
  logic                   a_s_present;
  meta_t                  a_s;

  // join stage: carried line, a pending line whose data is the carried line,
  // and a held line with data of its own, older than the pending one
  logic [LINE_BITS-1:0]   carry_data;
  logic                   carry_error;
  logic                   pend_valid;
  meta_t                  pend;
  logic                   hold_valid;
  logic [LINE_BITS-1:0]   hold_data;
  meta_t                  hold;

  // output register
  logic                   out_full;
  logic                   out_part;
  logic                   out_done;
  logic                   out_done_two;
  logic                   out_error;
  line_t                  out_line;

  logic                   accept;
  logic                   carried_step;
  logic                   step;
  logic                   step_error;
  logic                   src_last_line;
  logic                   chunk_done;
  logic                   cc_load;
  logic [5:0]             info_src_last;
  logic [11:0]            info_dst_end;
  logic [5:0]             info_rotate;
  logic                   info_early;
  logic                   join_now;

  logic [5:0]             f_index;
  logic                   f_first;
  logic                   f_last;
  logic [5:0]             f_low;
  logic [5:0]             f_high;
  logic                   s_first;
  logic [5:0]             s_low;
  logic [LINE_BITS-1:0]   word_rotated;

  logic [LINE_BITS-1:0]   byte_rotated;
  logic                   lead_pure;
  logic                   lead_alone;
  logic                   lead_joined;
  meta_t                  lead;
  logic                   stop;
  logic                   consume;
  logic                   hold_from_pend;
  logic                   hold_from_lead;
  logic                   pend_from_line;
  logic                   out_load;
  meta_t                  out_meta;
  logic [LINE_BYTES-1:0]  carry_select;
  logic [LINE_BYTES-1:0]  hold_select;
  logic [LINE_BYTES-1:0]  out_mask;
  logic                   out_route_full;

  // data bank clocks
  // Each bank's gate opens from the valid of the stage before it.
  // the held line loads only with a consumed source line, under the carry gate
  logic                   input_clk;
  logic                   carry_clk;
  logic                   out_clk;

  dru_clock_gate u_input_gate (
    .clk(clk),
    .enable(src_valid || (cc_valid && cc_carried)),
    .test_enable(scan_en),
    .gclk(input_clk)
  );

  dru_clock_gate u_carry_gate (
    .clk(clk),
    .enable(a_valid),
    .test_enable(scan_en),
    .gclk(carry_clk)
  );

  dru_clock_gate u_out_gate (
    .clk(clk),
    .enable(a_valid || pend_valid || hold_valid),
    .test_enable(scan_en),
    .gclk(out_clk)
  );

  // chunk intake
  assign src_ready = cc_valid && !cc_carried && !(a_valid && !consume);
  assign accept = src_valid && src_ready;

  // A chunk that lies wholly in the source line carried from the chunk before reads nothing: its one step takes the
  // carried line again, which the input stage still holds, with that line's error.
  assign carried_step = cc_valid && cc_carried && !(a_valid && !consume);
  assign step = accept || carried_step;
  assign step_error = cc_carried ? a_f.error : src_error;
  assign src_last_line = src_index == cc_src_last;
  assign chunk_done = step && src_last_line;
  assign info_ready = !cc_valid || chunk_done;
  assign cc_load = info_valid && info_ready;

  assign info_src_last = 6'((13'(info_src_offset) + info_len - 13'd1) >> 6);
  assign info_dst_end = 12'(13'(info_dst_offset) + info_len - 13'd1);
  assign info_rotate = info_dst_offset - info_src_offset;
  assign info_early = info_dst_offset < info_src_offset;

  // The last line of a chunk that holds only carried bytes is not sent when the next chunk goes on in that line
  // and is already queued: that chunk's first line is then joined whole with the carried bytes, and it also ends
  // the chunk before. The line must start at its first byte, and it must not be a descriptor's last line, which
  // goes to the held-line unit.
  assign join_now = cc_valid && chunk_done && info_valid && info_join && cc_flush
      && ((cc_dst_last != 6'd0) || (cc_dst_offset == 6'd0)) && ((info_dst_end[11:6] != 6'd0) || !info_desc_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      cc_valid <= 1'b0;
    end else if (cc_load) begin
      cc_valid <= 1'b1;
    end else if (chunk_done) begin
      cc_valid <= 1'b0;
    end
  end

  // the last destination line comes from the carried bytes alone when the
  // chunk has one more destination line than source lines (or as many, when
  // the first source line only fills the carry)
  always_ff @(posedge clk) begin
    if (cc_load) begin
      cc_stream <= info_stream;
      cc_page <= info_dst_line[LINE_ADDR_BITS-1:6];
      cc_first_index <= info_dst_line[5:0];
      cc_dst_offset <= info_dst_offset;
      cc_dst_end <= info_dst_end[5:0];
      cc_rotate <= info_rotate;
      cc_early <= info_early;
      cc_src_last <= info_src_last;
      cc_dst_last <= info_dst_end[11:6];
      cc_flush <= (7'(info_dst_end[11:6]) + 7'(info_early)) == (7'(info_src_last) + 7'd1);
      cc_desc_last <= info_desc_last;
      cc_chain <= info_chain;
      cc_joined <= join_now;
      cc_carried <= info_cont && (info_src_last == 6'd0);
    end
  end

  // a chunk that continues the one before it in the same source line starts at its second source line: that line's
  // bytes are in the carried line, left there by the last source line of the chunk before
  always_ff @(posedge clk) begin
    if (rst) begin
      src_index <= '0;
    end else if (cc_load) begin
      src_index <= {5'd0, info_cont && (info_src_last != 6'd0)};
    end else if (accept) begin
      src_index <= src_last_line ? 6'd0 : src_index + 6'd1;
    end
  end

  // line events of a source line: f is the line it completes, s the last
  // line that only its carried bytes fill
  assign f_index = src_index - 6'(cc_early);
  assign f_first = f_index == 6'd0;
  assign f_last = f_index == cc_dst_last;
  assign f_low = (f_first && !cc_joined) ? cc_dst_offset : 6'd0;
  assign f_high = f_last ? cc_dst_end : 6'd63;
  assign s_first = cc_dst_last == 6'd0;
  assign s_low = s_first ? cc_dst_offset : 6'd0;

  // rotation by eight-byte words
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      word_rotated[w*64 +: 64] = src_data[((w - int'(cc_rotate[5:3])) & 7)*64 +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else if (step) begin
      a_valid <= 1'b1;
    end else if (consume) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge input_clk) begin
    if (accept) begin
      a_data <= word_rotated;
    end
  end

  always_ff @(posedge input_clk) begin
    if (step) begin
      a_rotate <= cc_rotate;
      a_f_present <= (src_index != 6'd0) || !cc_early;
      a_f_pure <= f_low >= cc_rotate;
      a_f.stream <= cc_stream;
      a_f.page <= cc_page;
      a_f.index <= cc_first_index + f_index;
      a_f.low <= f_low;
      a_f.high <= f_high;
      a_f.first <= f_first;
      a_f.last <= f_last;
      a_f.desc_last <= cc_desc_last;
      a_f.chain <= cc_chain;
      a_f.error <= step_error;
      a_f.ends_prev <= f_first && cc_joined;
      a_s_present <= src_last_line && cc_flush && !join_now;
      a_s.stream <= cc_stream;
      a_s.page <= cc_page;
      a_s.index <= cc_first_index + cc_dst_last;
      a_s.low <= s_low;
      a_s.high <= cc_dst_end;
      a_s.first <= s_first;
      a_s.last <= 1'b1;
      a_s.desc_last <= cc_desc_last;
      a_s.chain <= cc_chain;
      a_s.error <= step_error;
      a_s.ends_prev <= 1'b0;
    end
  end

  // rotation by bytes
  always_comb begin
    for (int b = 0; b < LINE_BYTES; b++) begin
      byte_rotated[b*8 +: 8] = a_data[((b - int'(a_rotate[2:0])) & 63)*8 +: 8];
    end
  end

  // the event's lead line is f when present, else s
  assign lead_pure = !a_f_present || a_f_pure;
  assign lead_alone = (a_f_present || a_s_present) && lead_pure && !(a_f_present && a_s_present);
  assign lead_joined = a_f_present && (a_s_present || !a_f_pure);

  always_comb begin
    lead = a_f_present ? a_f : a_s;
    lead.error = a_f_present ? (a_f.error || (!a_f_pure && carry_error)) : a_s.error;
  end

  // join control: lines leave oldest first (held, pending, lead), and the output
  // register loads only while neither queue is almost full; a source line is taken
  // whenever its lines fit, a pending line moving to the held line before a new
  // carry overwrites its data
  assign stop = full_afull || part_afull;

  always_comb begin
    if (lead_joined) begin
      consume = a_valid && !(stop ? (hold_valid || pend_valid) : (hold_valid && pend_valid));
    end else begin
      consume = a_valid && !(stop && hold_valid && pend_valid);
    end
  end

  assign hold_from_pend = consume && pend_valid && (hold_valid || stop);
  assign hold_from_lead = consume && lead_joined && (hold_valid || pend_valid || stop);
  assign pend_from_line = consume && ((a_f_present && a_s_present) || (lead_alone && (hold_valid || pend_valid || stop)));

  always_ff @(posedge carry_clk) begin
    if (consume) begin
      carry_data <= byte_rotated;
      carry_error <= a_s.error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      pend_valid <= pend_from_line || (pend_valid && !consume && (hold_valid || stop));
      hold_valid <= hold_from_pend || hold_from_lead || (hold_valid && stop);
    end
  end

  always_ff @(posedge clk) begin
    if (pend_from_line) begin
      pend <= a_s_present ? a_s : a_f;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_from_pend) begin
      hold <= pend;
    end else if (hold_from_lead) begin
      hold <= lead;
    end
  end

  // the held line takes the carried line when it moves from pending, else the joined lead
  always_comb begin
    for (int b = 0; b < LINE_BYTES; b++) begin
      hold_select[b] = (pend_valid && (hold_valid || stop)) || (a_f_present && (6'(b) < a_rotate));
    end
  end

  always_ff @(posedge carry_clk) begin
    if (hold_from_pend || hold_from_lead) begin
      for (int b = 0; b < LINE_BYTES; b++) begin
        hold_data[b*8 +: 8] <= hold_select[b] ? carry_data[b*8 +: 8] : byte_rotated[b*8 +: 8];
      end
    end
  end

  // output register
  assign out_load = !stop && (hold_valid || pend_valid || (a_valid && (a_f_present || a_s_present)));
  assign out_meta = hold_valid ? hold : (pend_valid ? pend : lead);

  always_comb begin
    for (int b = 0; b < LINE_BYTES; b++) begin
      carry_select[b] = pend_valid || (a_f_present && (6'(b) < a_rotate));
      out_mask[b] = (6'(b) >= out_meta.low) && (6'(b) <= out_meta.high);
    end
  end

  assign out_route_full = (out_meta.low == 6'd0) && (out_meta.high == 6'd63) && !(out_meta.last && out_meta.desc_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_full <= 1'b0;
      out_part <= 1'b0;
      out_done <= 1'b0;
      out_done_two <= 1'b0;
      out_error <= 1'b0;
    end else begin
      out_full <= out_load && out_route_full;
      out_part <= out_load && !out_route_full;
      out_done <= out_load && (out_meta.last || out_meta.ends_prev);
      out_done_two <= out_load && out_meta.last && out_meta.ends_prev;
      out_error <= out_load && out_meta.error;
    end
  end

  always_ff @(posedge out_clk) begin
    if (out_load) begin
      for (int b = 0; b < LINE_BYTES; b++) begin
        out_line.data[b*8 +: 8] <= hold_valid ? hold_data[b*8 +: 8] : (carry_select[b] ? carry_data[b*8 +: 8] : byte_rotated[b*8 +: 8]);
      end
      out_line.mask <= out_mask;
      out_line.stream <= out_meta.stream;
      out_line.addr <= {out_meta.page, out_meta.index};
      out_line.first <= out_meta.first;
      out_line.last <= out_meta.last;
      out_line.desc_last <= out_meta.desc_last;
      out_line.chain <= out_meta.chain;
    end
  end

  assign line = out_line;
  assign full_valid = out_full;
  assign part_valid = out_part;
  assign done_valid = out_done;
  assign done_two = out_done_two;
  assign done_stream = out_line.stream;
  assign rd_err_valid = out_error;
  assign rd_err_stream = out_line.stream;

  assign busy = cc_valid || a_valid || pend_valid || hold_valid || out_full || out_part;

  // a bank loads only under its open gate
  input_gate_open: assert property (@(posedge clk) disable iff (rst !== 1'b0) !step || src_valid || (cc_valid && cc_carried));
  carry_gate_open: assert property (@(posedge clk) disable iff (rst !== 1'b0) !consume || a_valid);
  out_gate_open: assert property (@(posedge clk) disable iff (rst !== 1'b0) !out_load || a_valid || pend_valid || hold_valid);
  hold_gate_open: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(hold_from_pend || hold_from_lead) || a_valid);

  // invariants
  one_route: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(out_full && out_part));
  cont_carried: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(cc_load && info_cont) || (info_early && (info_dst_offset == 6'd0)));
  joined_full: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(out_load && out_meta.ends_prev) || out_route_full);
  index_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) !cc_valid || src_index <= cc_src_last);

endmodule
