// Enabled cycles of every macro model instance, read by the testbench. The package is kept here because every
// simulation that loads the macro models compiles this file, and the other models may be read before it.
package dru_macro_count_pkg;

  string path[$];
  string macro[$];
  longint enabled[$];
  longint reads[$];
  longint writes[$];
  bit armed = 1'b0;

  function automatic int enroll(string instance_path, string macro_name);
    path.push_back(instance_path);
    macro.push_back(macro_name);
    enabled.push_back(0);
    reads.push_back(0);
    writes.push_back(0);
    return path.size() - 1;
  endfunction

  // counts restart, and unknown enables are errors from here on
  function automatic void start();
    foreach (enabled[i]) begin
      enabled[i] = 0;
      reads[i] = 0;
      writes[i] = 0;
    end
    armed = 1'b1;
  endfunction

  // one enabled port-cycle; read and write as the pins request them
  function automatic void note(int id, logic read, logic write);
    enabled[id]++;
    if (read === 1'b1) reads[id]++;
    if (write === 1'b1) writes[id]++;
    if (armed && read !== 1'b1 && write !== 1'b1) begin
      $error("%s enabled in a cycle with neither a read nor a write (read %b, write %b)", path[id], read, write);
    end
  endfunction

endpackage

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [6-1:0]  addr_in,
  input  logic [256-1:0] wd_in,
  output logic [256-1:0] rd_out
);

  logic [256-1:0] mem [64];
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
  initial count_id = dru_macro_count_pkg::enroll($sformatf("%m"), "fakeram7_64x256");

  always @(posedge clk) begin
    if (ce_in !== 1'b0) dru_macro_count_pkg::note(count_id, ce_in & ~we_in, ce_in & we_in);
  end

endmodule
