module fakeregfile_32x46 (
  input  logic         wclk,
  input  logic         wen_in,
  input  logic [5-1:0]  waddr_in,
  input  logic [46-1:0]  wdata_in,
  input  logic [46-1:0]  wmask_in,
  input  logic         rclk,
  input  logic         ren_in,
  input  logic [5-1:0]  raddr_in,
  output logic [46-1:0]  rdata_out
);

  logic [46-1:0] mem [32];
  int count_id;

  // a read of the address being written returns the old word
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // enabled port-cycles, each port on its own clock
  initial count_id = dru_macro_count_pkg::enroll($sformatf("%m"), "fakeregfile_32x46");

  always @(posedge wclk) begin
    if (wen_in !== 1'b0) dru_macro_count_pkg::note(count_id, 1'b0, wen_in);
  end

  always @(posedge rclk) begin
    if (ren_in !== 1'b0) dru_macro_count_pkg::note(count_id, ren_in, 1'b0);
  end

endmodule
