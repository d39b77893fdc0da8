`timescale 1ns/1ps

module dru_tb;

  import dru_ref_pkg::*;
  import dru_tb_pkg::*;

  // clocks
  real core_period = 0.943;
  real fabric_period = 2.0;
  real min_reset_ns;
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;

  // whole picoseconds for each phase, so that the period is exact
  initial begin
    int period_ps;
    int high_ps;
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.943;
    period_ps = int'(core_period * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #0.3;
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk) cyc <= cyc + 1;
  always @(posedge fabric_clk) fabric_cyc <= fabric_cyc + 1;

  // ports
  logic         desc_valid;
  logic         desc_ready;
  logic [255:0] desc_data;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [51:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   axi_rid;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [51:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awid;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic [3:0]   axi_bid;
  logic         xlat_req_valid;
  logic         xlat_req_ready;
  logic [51:0]  xlat_req_vpn;
  logic         xlat_req_write;
  logic [3:0]   xlat_req_tag;
  logic         xlat_rsp_valid;
  logic         xlat_rsp_ready;
  logic [3:0]   xlat_rsp_tag;
  logic [39:0]  xlat_rsp_ppn;
  logic         xlat_rsp_fault;
  logic         prq_valid;
  logic         prq_ready;
  logic [127:0] prq_data;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  // a build with another stream count, chosen on the simulator's command line
`ifdef DRU_NUM_STREAMS
  dru #(.NUM_STREAMS(`DRU_NUM_STREAMS)) dut (
`else
  dru dut (
`endif
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arid       (axi_arid),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rid        (axi_rid),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awid       (axi_awid),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_bid        (axi_bid),
    .xlat_req_valid (xlat_req_valid),
    .xlat_req_ready (xlat_req_ready),
    .xlat_req_vpn   (xlat_req_vpn),
    .xlat_req_write (xlat_req_write),
    .xlat_req_tag   (xlat_req_tag),
    .xlat_rsp_valid (xlat_rsp_valid),
    .xlat_rsp_ready (xlat_rsp_ready),
    .xlat_rsp_tag   (xlat_rsp_tag),
    .xlat_rsp_ppn   (xlat_rsp_ppn),
    .xlat_rsp_fault (xlat_rsp_fault),
    .prq_valid      (prq_valid),
    .prq_ready      (prq_ready),
    .prq_data       (prq_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // peers
  int num_streams = 32;

  dru_desc_driver u_desc (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data)
  );

  dru_axi_rd_model u_axi_rd (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arid    (axi_arid),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rid     (axi_rid)
  );

  dru_axi_wr_model u_axi_wr (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awid    (axi_awid),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .bid     (axi_bid)
  );

  dru_xlat_model u_xlat (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .req_valid (xlat_req_valid),
    .req_ready (xlat_req_ready),
    .req_vpn   (xlat_req_vpn),
    .req_write (xlat_req_write),
    .req_tag   (xlat_req_tag),
    .rsp_valid (xlat_rsp_valid),
    .rsp_ready (xlat_rsp_ready),
    .rsp_tag   (xlat_rsp_tag),
    .rsp_ppn   (xlat_rsp_ppn),
    .rsp_fault (xlat_rsp_fault)
  );

  dru_prq_sink u_prq (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .prq_valid   (prq_valid),
    .prq_ready   (prq_ready),
    .prq_data    (prq_data),
    .num_streams (num_streams)
  );

  dru_ahb_master u_ahb (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  dru_port_checker u_check (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .desc_ready     (desc_ready),
    .arvalid        (axi_arvalid),
    .arready        (axi_arready),
    .araddr         (axi_araddr),
    .arlen          (axi_arlen),
    .rready         (axi_rready),
    .awvalid        (axi_awvalid),
    .awready        (axi_awready),
    .awaddr         (axi_awaddr),
    .wvalid         (axi_wvalid),
    .wready         (axi_wready),
    .wdata          (axi_wdata),
    .wstrb          (axi_wstrb),
    .bready         (axi_bready),
    .xlat_req_valid (xlat_req_valid),
    .xlat_req_ready (xlat_req_ready),
    .xlat_req_vpn   (xlat_req_vpn),
    .xlat_req_write (xlat_req_write),
    .xlat_req_tag   (xlat_req_tag),
    .xlat_rsp_ready (xlat_rsp_ready),
    .prq_valid      (prq_valid),
    .prq_ready      (prq_ready),
    .prq_data       (prq_data),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .hrdata         (ahb_hrdata)
  );

  `include "dru_tb_tasks.svh"
  `include "dru_tb_tests.svh"
  `include "dru_tb_review.svh"
  `include "dru_tb_macros.svh"

  // run selection
  string test_name;
  real watchdog_ns;

  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    init_bench();
    ahb_lock = 0;
    next_id = 1;
    num_streams = 32;
    model = new();
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    $display("run %s, core period %0.3f ns", test_name, core_period);
    case (test_name)
      "full_load": test_full_load();
      "quarter_load": test_quarter_load();
      "idle": test_idle();
      "faults": test_faults();
      "ordering": test_ordering();
      "prq_backpressure": test_prq_backpressure();
      "errors": test_errors();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "registers": test_registers();
      "mixed": test_mixed();
`ifdef DRU_REPAIR_RUNS
      "abort_last_chunk": test_abort_last_chunk();
      "full_load_misaligned": test_full_load_misaligned();
      "full_load_near": test_full_load_near();
      "abort_reflush": test_abort_reflush();
      "follow_faults": test_follow_faults();
      "follow_errors": test_follow_errors();
      "follow_abort": test_follow_abort();
      "follow_disable": test_follow_disable();
      "follow_near": test_follow_near();
      "prio_wait": test_prio_wait();
`endif
      default: mismatch($sformatf("unknown test %s", test_name));
    endcase
    if (test_name == "idle" || test_name == "quarter_load") report_macro_enables(test_name == "idle");
    finish_run();
  end

  // a hung run ends here
  initial begin
    #1;
    case (test_name)
      "full_load": watchdog_ns = 60000.0;
      "quarter_load": watchdog_ns = 50000.0;
      "reset_sweep": watchdog_ns = 150000.0;
      "registers": watchdog_ns = 100000.0;
      "mixed": watchdog_ns = 60000.0;
      "abort_last_chunk": watchdog_ns = 600000.0;
      "full_load_misaligned": watchdog_ns = 100000.0;
      "full_load_near": watchdog_ns = 100000.0;
      "follow_faults": watchdog_ns = 200000.0;
      "follow_errors": watchdog_ns = 200000.0;
      "follow_abort": watchdog_ns = 600000.0;
      "follow_disable": watchdog_ns = 600000.0;
      "follow_near": watchdog_ns = 1500000.0;
      "prio_wait": watchdog_ns = 200000.0;
      default: watchdog_ns = 40000.0;
    endcase
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("watchdog: the run did not finish in %0.0f ns", watchdog_ns);
    mismatch("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // kept after the run selection, so that the processes above draw the same random numbers as before; the repair
  // runs are built only where they run, since they double the sign-off bench's compile time
`ifdef DRU_REPAIR_RUNS
  `include "dru_tb_repairs.svh"
  `include "dru_tb_follow.svh"
`endif

endmodule
