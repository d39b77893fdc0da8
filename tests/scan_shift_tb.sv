`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int PATTERN_BITS = 64;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // functional inputs held at zero
  logic desc_valid = 1'b0;
  logic [255:0] desc_data = '0;
  logic axi_arready = 1'b0;
  logic axi_rvalid = 1'b0;
  logic [511:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic [3:0] axi_rid = '0;
  logic axi_awready = 1'b0;
  logic axi_wready = 1'b0;
  logic axi_bvalid = 1'b0;
  logic [1:0] axi_bresp = '0;
  logic [3:0] axi_bid = '0;
  logic xlat_req_ready = 1'b0;
  logic xlat_rsp_valid = 1'b0;
  logic [3:0] xlat_rsp_tag = '0;
  logic [39:0] xlat_rsp_ppn = '0;
  logic xlat_rsp_fault = 1'b0;
  logic prq_ready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = '0;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;

  dru dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(),
    .desc_data(desc_data),
    .axi_arvalid(),
    .axi_arready(axi_arready),
    .axi_araddr(),
    .axi_arlen(),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arid(),
    .axi_arcache(),
    .axi_arprot(),
    .axi_rvalid(axi_rvalid),
    .axi_rready(),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rid(axi_rid),
    .axi_awvalid(),
    .axi_awready(axi_awready),
    .axi_awaddr(),
    .axi_awlen(),
    .axi_awsize(),
    .axi_awburst(),
    .axi_awid(),
    .axi_awcache(),
    .axi_awprot(),
    .axi_wvalid(),
    .axi_wready(axi_wready),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(),
    .axi_bvalid(axi_bvalid),
    .axi_bready(),
    .axi_bresp(axi_bresp),
    .axi_bid(axi_bid),
    .xlat_req_valid(),
    .xlat_req_ready(xlat_req_ready),
    .xlat_req_vpn(),
    .xlat_req_write(),
    .xlat_req_tag(),
    .xlat_rsp_valid(xlat_rsp_valid),
    .xlat_rsp_ready(),
    .xlat_rsp_tag(xlat_rsp_tag),
    .xlat_rsp_ppn(xlat_rsp_ppn),
    .xlat_rsp_fault(xlat_rsp_fault),
    .prq_valid(),
    .prq_ready(prq_ready),
    .prq_data(),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(),
    .ahb_hrdata(),
    .ahb_hresp(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // a different pseudo-random pattern for each chain, so that swapped chains show
  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
    end
  end

  // Both clocks shift at the same period. The inputs change and the outputs are read a quarter period before
  // each rising edge, since a lockup latch at the end of a chain passes its bit only while the clock is low.
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) fabric_clk = ~fabric_clk;

  int longest;
  int mismatches [CHAINS];
  int compared [CHAINS];
  int failed_chains;

  // After n shifts, the output of a chain of length L shows the bit shifted in at n - L, inverted once for
  // each flop (QN) and inverter on the way. Lockup latches add no shift and do not invert.
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end

    #(PERIOD / 4);
    for (int shift = 0; shift <= longest + PATTERN_BITS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        offset = shift - CHAIN_LENGTH[chain];
        if (offset >= 0 && offset < PATTERN_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][offset] ^ CHAIN_INVERTS[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d: shift %0d, scan_out %b, expected %b", chain, shift, scan_out[chain],
                       pattern[chain][offset] ^ CHAIN_INVERTS[chain]);
            end
          end
        end
        scan_in[chain] = shift < PATTERN_BITS ? pattern[chain][shift] : 1'b0;
      end
      @(posedge core_clk);
      #(3 * PERIOD / 4);
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: length %4d, latches %0d, %0d bits compared, %0d wrong", chain, CHAIN_LENGTH[chain],
               CHAIN_LATCHES[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS) failed_chains++;
    end
    if (failed_chains == 0) begin
      $display("PASS scan shift: %0d chains shift %0d-bit patterns end to end", CHAINS, PATTERN_BITS);
    end else begin
      $display("FAIL scan shift: %0d of %0d chains broken, mis-ordered or of the wrong length", failed_chains, CHAINS);
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
