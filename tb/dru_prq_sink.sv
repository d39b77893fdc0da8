`timescale 1ns/1ps

module dru_prq_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         prq_valid,
  output logic         prq_ready,
  input  logic [127:0] prq_data,
  input  int           num_streams
);

  import dru_ref_pkg::*;
  import dru_tb_pkg::*;

  logic ready_q;

  initial ready_q = 1'b0;

  assign prq_ready = ready_q & rst_n;

  // A fault request takes the oldest unmatched fault response of its page after the last match, which keeps arrival
  // order. A fault on a chunk beyond its stream's stop byte raises no request and stays unmatched, so an older
  // unmatched response of the page counts only when no later one is there.
  task automatic match_fault(prq_t p);
    int found;
    int older;
    string why;
    found = -1;
    older = -1;
    for (int i = 0; i < fault_log.size(); i++) begin
      if (!fault_log[i].matched && fault_log[i].vpn == (p.address >> 12) && fault_log[i].write == p.write) begin
        if (i > last_fault_index) begin
          found = i;
          break;
        end
        if (older < 0) older = i;
      end
    end
    if (found < 0 && older < 0) begin
      mismatch($sformatf("page request without a faulting translation: %s", prq_text(p)));
      return;
    end
    if (found < 0) begin
      mismatch($sformatf("page request out of fault order: %s", prq_text(p)));
      found = older;
    end
    last_fault_index = found;
    fault_log[found].matched = 1;
    if (!model.fault_fields_ok(p, why)) mismatch($sformatf("page request %s: %s", prq_text(p), why));
  endtask

  task automatic match_error(prq_t p);
    int found;
    found = -1;
    for (int i = 0; i < err_log.size(); i++) begin
      if (!err_log[i].matched && err_log[i].kind == p.kind && err_log[i].stream == p.stream) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      mismatch($sformatf("error page request without an error response: %s", prq_text(p)));
      return;
    end
    err_log[found].matched = 1;
    if (!model.has_desc_id(p.stream, p.desc_id)) begin
      mismatch($sformatf("error page request names no descriptor of its stream: %s", prq_text(p)));
    end
    if (p.address != 0 || p.write != 0 || p.offset != 0) begin
      mismatch($sformatf("error page request with address, write or offset set: %s", prq_text(p)));
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      if (fault_timing_waiting && prq_valid) begin
        int latency;
        latency = int'(cyc - fault_timing_start);
        if (latency > fault_timing_worst) fault_timing_worst = latency;
        $display("fault path: prq_valid %0d cycles after the fault response", latency);
        if (latency > 4) mismatch($sformatf("prq_valid %0d cycles after the fault response, limit 4", latency));
        fault_timing_waiting = 0;
        fault_timing_armed = 0;
      end else if (fault_timing_waiting && cyc - fault_timing_start > 4) begin
        mismatch("no prq_valid within 4 cycles of the fault response");
        fault_timing_waiting = 0;
        fault_timing_armed = 0;
      end

      if (prq_valid && prq_ready) begin
        prq_t p;
        p = decode_prq(prq_data);
        prq_log.push_back('{data: prq_data, cycle: cyc});
        if (verbose) $display("%0t: page request %s", $time, prq_text(p));
        last_activity = cyc;
        if (p.reserved != 0) mismatch($sformatf("page request reserved bits 0x%02h", p.reserved));
        if (p.stream >= num_streams) mismatch($sformatf("page request for stream %0d", p.stream));
        case (p.kind)
          KIND_FAULT: begin
            if (p.address[11:0] != 0) mismatch($sformatf("page request address 0x%0h not a page", p.address));
            match_fault(p);
          end
          KIND_READ_ERROR, KIND_WRITE_ERROR: match_error(p);
          default: mismatch($sformatf("page request of kind %0d", p.kind));
        endcase
      end

      ready_q <= !prq_block && chance(prq_ready_pct);
    end
  end

endmodule
