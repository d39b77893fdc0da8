module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [8-1:0]  addr_in,
  input  logic [128-1:0] wd_in,
  output logic [128-1:0] rd_out
);

  logic [128-1:0] mem [256];
  int count_id;

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

  // enabled cycles
  initial count_id = dru_macro_count_pkg::enroll($sformatf("%m"), "fakeram_256x128");

  always @(posedge clk) begin
    if (ce_in !== 1'b0) dru_macro_count_pkg::note(count_id, ce_in & ~we_in, ce_in & we_in);
  end

endmodule
