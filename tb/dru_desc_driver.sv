`timescale 1ns/1ps

module dru_desc_driver (
  input  logic         clk,
  input  logic         rst_n,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [255:0] desc_data
);

  import dru_ref_pkg::*;
  import dru_tb_pkg::*;

  desc_rec current;
  logic valid_q;

  initial begin
    valid_q = 1'b0;
    current = null;
    desc_data = '0;
  end

  assign desc_valid = valid_q & rst_n;

  // the link's peer is reset with the core, so a reset drops the offered descriptor
  // and those behind it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      current = null;
      desc_q.delete();
    end else begin
      bit taken;
      taken = 0;
      if (valid_q && desc_ready) begin
        model.accept(current, cyc);
        current = null;
        last_activity = cyc;
        valid_q <= 1'b0;
        taken = 1;
      end
      // a paced link leaves valid low for a cycle after each transfer
      if (current == null && desc_q.size() > 0 && !(taken && desc_paced)) begin
        current = desc_q.pop_front();
        valid_q <= 1'b1;
        desc_data <= desc_pack(current.d);
      end
    end
  end

  // an offer that starts as the core reset ends
  task automatic offer_at_release(desc_rec r);
    @(posedge rst_n);
    current = r;
    valid_q = 1'b1;
    desc_data = desc_pack(r.d);
  endtask

endmodule
