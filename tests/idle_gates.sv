`timescale 1ns/1ps

module dru_idle_gates;

  import dru_ref_pkg::*;

  // A status read keeps the crossing's core side busy for four core cycles, from its decode to the stream table's
  // reply, and the control root follows that flag through its enable register, so six per access leaves a margin.
  localparam int CYCLES_PER_ACCESS = 6;

  // the synchronized reset holds every root open for a few cycles after core_rst_n rises
  localparam int SETTLE_CYCLES = 8;

  // root gate outputs
`ifdef DRU_FLAT_NETLIST
  wire read_root = dru_tb.dut.\u_read_clock_gate.u_icg .GCLK;
  wire write_root = dru_tb.dut.\u_write_clock_gate.u_icg .GCLK;
  wire control_root = dru_tb.dut.\u_control_clock_gate.u_icg .GCLK;
`else
  wire read_root = dru_tb.dut.u_read_clock_gate.gclk;
  wire write_root = dru_tb.dut.u_write_clock_gate.gclk;
  wire control_root = dru_tb.dut.u_control_clock_gate.gclk;
`endif

  int settle = SETTLE_CYCLES;
  longint core_cycles = 0;
  longint read_cycles = 0;
  longint write_cycles = 0;
  longint control_cycles = 0;
  int status_reads = 0;
  int commands = 0;

  always @(posedge dru_tb.core_clk) begin
    if (!dru_tb.core_rst_n) begin
      settle <= SETTLE_CYCLES;
    end else if (settle > 0) begin
      settle <= settle - 1;
    end else begin
      core_cycles <= core_cycles + 1;
    end
  end

  // enabled cycles: edges that each root passes
  always @(posedge read_root) if (dru_tb.core_rst_n && settle == 0) read_cycles++;
  always @(posedge write_root) if (dru_tb.core_rst_n && settle == 0) write_cycles++;
  always @(posedge control_root) if (dru_tb.core_rst_n && settle == 0) control_cycles++;

  // core register accesses: address phases of status reads and commands
  always @(posedge dru_tb.fabric_clk) begin
    if (dru_tb.core_rst_n && dru_tb.ahb_hsel && dru_tb.ahb_htrans[1] && dru_tb.ahb_hready) begin
      if (!dru_tb.ahb_hwrite && dru_tb.ahb_haddr[7:0] >= REG_STREAM_STATUS && dru_tb.ahb_haddr[7:0] <= REG_CORE_STATUS) begin
        status_reads++;
      end
      if (dru_tb.ahb_hwrite && dru_tb.ahb_haddr[7:0] == REG_CMD) begin
        commands++;
      end
    end
  end

  final begin
    string test_name;
    string faults;
    longint bound;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    bound = longint'(CYCLES_PER_ACCESS) * (status_reads + commands);
    faults = "";
    if (test_name != "idle") faults = {faults, $sformatf(", run +test=%s, not +test=idle", test_name)};
    if (core_cycles == 0 || status_reads == 0) faults = {faults, ", no core cycle or status read counted"};
    if (read_cycles != 0) faults = {faults, ", read root enabled"};
    if (write_cycles != 0) faults = {faults, ", write root enabled"};
    if (control_cycles > bound) faults = {faults, ", control root over its bound"};
    $display("%s idle gates%s: %0d core cycles; enabled cycles: read root %0d, write root %0d, control root %0d (bound %0d for %0d status reads and %0d commands)",
             faults == "" ? "PASS" : "FAIL", faults == "" ? "" : {" (", faults.substr(2, faults.len() - 1), ")"},
             core_cycles, read_cycles, write_cycles, control_cycles, bound, status_reads, commands);
  end

endmodule

bind dru_tb dru_idle_gates u_idle_gates ();
