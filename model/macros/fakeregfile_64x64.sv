module fakeregfile_64x64 (
  input  logic         wclk,
  input  logic         wen_in,
  input  logic [6-1:0]  waddr_in,
  input  logic [64-1:0]  wdata_in,
  input  logic [64-1:0]  wmask_in,
  input  logic         rclk,
  input  logic         ren_in,
  input  logic [6-1:0]  raddr_in,
  output logic [64-1:0]  rdata_out
);

  logic [64-1:0] mem [64];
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
  initial count_id = dru_macro_count_pkg::enroll($sformatf("%m"), "fakeregfile_64x64");

  always @(posedge wclk) begin
    if (wen_in !== 1'b0) dru_macro_count_pkg::note(count_id, 1'b0, wen_in);
  end

  always @(posedge rclk) begin
    if (ren_in !== 1'b0) dru_macro_count_pkg::note(count_id, ren_in, 1'b0);
  end

endmodule
