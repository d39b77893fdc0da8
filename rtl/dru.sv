module dru
  import dru_pkg::*;
#(
  parameter int NUM_STREAMS = 16
) (
  // clocks and resets
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      fabric_clk,
  input  logic                      fabric_rst_n,

  // descriptor link
  input  logic                      desc_valid,
  output logic                      desc_ready,
  input  logic [255:0]              desc_data,

  // axi4 read address
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [PA_BITS-1:0]        axi_araddr,
  output logic [7:0]                axi_arlen,
  output logic [2:0]                axi_arsize,
  output logic [1:0]                axi_arburst,
  output logic [AXI_ID_BITS-1:0]    axi_arid,
  output logic [3:0]                axi_arcache,
  output logic [2:0]                axi_arprot,

  // axi4 read data
  input  logic                      axi_rvalid,
  output logic                      axi_rready,
  input  logic [LINE_BITS-1:0]      axi_rdata,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,
  input  logic [AXI_ID_BITS-1:0]    axi_rid,

  // axi4 write address
  output logic                      axi_awvalid,
  input  logic                      axi_awready,
  output logic [PA_BITS-1:0]        axi_awaddr,
  output logic [7:0]                axi_awlen,
  output logic [2:0]                axi_awsize,
  output logic [1:0]                axi_awburst,
  output logic [AXI_ID_BITS-1:0]    axi_awid,
  output logic [3:0]                axi_awcache,
  output logic [2:0]                axi_awprot,

  // axi4 write data
  output logic                      axi_wvalid,
  input  logic                      axi_wready,
  output logic [LINE_BITS-1:0]      axi_wdata,
  output logic [LINE_BYTES-1:0]     axi_wstrb,
  output logic                      axi_wlast,

  // axi4 write response
  input  logic                      axi_bvalid,
  output logic                      axi_bready,
  input  logic [1:0]                axi_bresp,
  input  logic [AXI_ID_BITS-1:0]    axi_bid,

  // translation request
  output logic                      xlat_req_valid,
  input  logic                      xlat_req_ready,
  output logic [VPN_BITS-1:0]       xlat_req_vpn,
  output logic                      xlat_req_write,
  output logic [TAG_BITS-1:0]       xlat_req_tag,

  // translation response
  input  logic                      xlat_rsp_valid,
  output logic                      xlat_rsp_ready,
  input  logic [TAG_BITS-1:0]       xlat_rsp_tag,
  input  logic [PPN_BITS-1:0]       xlat_rsp_ppn,
  input  logic                      xlat_rsp_fault,

  // page request
  output logic                      prq_valid,
  input  logic                      prq_ready,
  output logic [127:0]              prq_data,

  // ahb-lite control port, fabric clock
  input  logic                      ahb_hsel,
  input  logic [31:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [2:0]                ahb_hburst,
  input  logic [3:0]                ahb_hprot,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic                      ahb_hreadyout,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_hresp,

  // scan, stitched after placement
  input  logic                      scan_en,
  input  logic [15:0]               scan_in,
  output logic [15:0]               scan_out
);

  localparam int STREAM_INDEX_BITS = $clog2(NUM_STREAMS);

  // resets
  logic core_rst;
  logic fabric_rst;
  logic core_rst_fabric;
  logic fabric_rst_core;

  // gated clocks
  logic read_enable;
  logic write_enable;
  logic control_enable;
  logic read_clk;
  logic write_clk;
  logic control_clk;
  logic held_enable_q;
  logic held_enable;
  logic held_clk;

  // descriptor intake and cache
  logic push_valid;
  logic [STREAM_BITS-1:0] push_stream;
  logic [15:0] push_desc_id;
  logic cache_read_valid;
  logic [7:0] cache_read_address;
  logic cache_read_grant;
  logic [127:0] cache_read_data;
  logic cache_write_valid;
  logic [6:0] cache_write_slot;
  logic bad_desc;
  logic push_pending;
  logic desc_in_busy;

  // control registers
  logic cmd_valid;
  logic cmd_ready;
  logic [2:0] cmd_op;
  logic [STREAM_BITS-1:0] cmd_stream;
  logic stat_valid;
  logic [7:0] stat_addr;
  logic [STREAM_BITS-1:0] stat_stream;
  logic stat_rsp_valid;
  logic [31:0] stat_rsp_data;
  logic csr_busy;

  // stream table
  logic stream_table_cmd_ready;
  logic [NUM_STREAMS-1:0] kill;
  logic [NUM_STREAMS-1:0] running;
  logic [NUM_STREAMS-1:0] error_raise;
  logic [NUM_STREAMS-1:0][1:0] error_raise_kind;
  logic flush_valid;
  logic flush_ready;
  logic [STREAM_BITS-1:0] flush_stream;
  logic count_write_valid;
  logic [STREAM_INDEX_BITS-1:0] count_write_stream;
  logic [31:0] count_write_data;
  logic count_read_valid;
  logic dptr_read_valid;
  logic poff_read_valid;
  logic [STREAM_INDEX_BITS-1:0] read_stream;
  logic [31:0] count_read_data;
  logic [17:0] dptr_read_data;
  logic [25:0] poff_read_data;
  logic [NUM_STREAMS-1:0][2:0] stream_state;
  logic [NUM_STREAMS-1:0][2:0] queue_count;
  logic [NUM_STREAMS-1:0][1:0] queue_head;
  logic [NUM_STREAMS-1:0][31:0] issue_offset;
  logic [NUM_STREAMS-1:0] issue_fresh;
  logic [NUM_STREAMS-1:0] stop_valid;
  logic [NUM_STREAMS-1:0][31:0] stop_offset;
  logic [NUM_STREAMS-1:0][1:0] stop_side;
  logic [NUM_STREAMS-1:0][15:0] head_desc_id;
  logic [NUM_STREAMS-1:0] eligible;
  logic [NUM_STREAMS-1:0] followable;
  logic [NUM_STREAMS-1:0] refresh;
  logic stream_table_busy;

  // scheduler and splitter
  logic pick_valid;
  logic [STREAM_BITS-1:0] pick_stream;
  logic pick_take;
  logic sched_busy;
  logic alloc_ready;
  logic alloc_valid;
  logic [STREAM_BITS-1:0] alloc_stream;
  logic [31:0] alloc_start;
  logic [31:0] alloc_issue_offset;
  logic [VA_BITS-1:0] alloc_src_va;
  logic [VA_BITS-1:0] alloc_dst_va;
  logic [12:0] alloc_len;
  logic alloc_first;
  logic alloc_last;
  logic alloc_chain;
  logic [15:0] alloc_desc_id;
  logic [1:0] alloc_slot;
  logic zero_valid;
  logic [STREAM_BITS-1:0] zero_stream;
  logic head_id_valid;
  logic [STREAM_BITS-1:0] head_id_stream;
  logic [15:0] head_id;
  logic split_busy;
  logic [STREAM_BITS-1:0] split_stream;
  logic splitter_busy;

  // translation port and fault handler
  logic chunk_valid;
  logic chunk_ready;
  chunk_t chunk;
  logic pop_valid;
  logic [STREAM_BITS-1:0] pop_stream;
  logic pop_dispatched;
  logic pop_last;
  logic fault_valid;
  logic [TAG_BITS-1:0] fault_tag;
  logic [STREAM_BITS-1:0] fault_stream;
  logic [31:0] fault_start;
  logic [11:0] fault_src_offset;
  logic [11:0] fault_dst_offset;
  logic [15:0] fault_desc_id;
  logic [1:0] fault_slot;
  logic [TAG_BITS-1:0] prq_tag;
  logic [STREAM_BITS-1:0] prq_stream;
  logic [VPN_BITS-1:0] prq_vpn;
  logic [15:0] prq_desc_id;
  logic [31:0] prq_start;
  logic release_valid;
  logic [TAG_BITS-1:0] release_tag;
  logic send_valid;
  logic [TAG_BITS-1:0] send_tag;
  logic xlat_busy;
  logic stop_write_valid;
  logic [STREAM_BITS-1:0] stop_write_stream;
  logic stop_write_lower;
  logic [31:0] stop_write_offset;
  logic [1:0] stop_write_side;
  logic check_valid;
  logic [STREAM_BITS-1:0] check_stream;
  logic ckpt_write_valid;
  logic [STREAM_INDEX_BITS-1:0] ckpt_write_stream;
  logic [17:0] dptr_write_data;
  logic [25:0] poff_write_data;
  logic [NUM_STREAMS-1:0] request_waiting;
  logic fault_busy;
  logic ckpt_busy;

  // read path
  logic rd_issue_chunk_ready;
  logic credit_return;
  logic info_valid;
  logic info_ready;
  logic [STREAM_BITS-1:0] info_stream;
  logic [LINE_ADDR_BITS-1:0] info_dst_line;
  logic [5:0] info_src_offset;
  logic [5:0] info_dst_offset;
  logic [12:0] info_len;
  logic info_desc_last;
  logic info_chain;
  logic info_cont;
  logic info_join;
  logic src_valid;
  logic src_ready;
  logic [LINE_BITS-1:0] src_data;
  logic src_error;
  line_t line;
  logic full_valid;
  logic full_afull;
  logic part_valid;
  logic part_afull;
  logic done_valid;
  logic done_two;
  logic [STREAM_BITS-1:0] done_stream;
  logic rd_err_valid;
  logic [STREAM_BITS-1:0] rd_err_stream;
  logic rd_issue_busy;
  logic stage_busy;
  logic align_busy;

  // write path
  logic held_flush_ready;
  logic [CAND_SLOTS-1:0] age_older;
  logic [CAND_SLOTS-1:0] age_live;
  logic match_valid;
  logic [LINE_ADDR_BITS-1:0] match_addr;
  logic match_hit;
  logic prio_valid;
  logic prio_ready;
  logic prio_urgent;
  logic [LINE_ADDR_BITS-1:0] prio_addr;
  logic [LINE_BITS-1:0] prio_data;
  logic [LINE_BYTES-1:0] prio_strb;
  logic [STREAM_BITS-1:0] prio_stream;
  logic [NUM_STREAMS-1:0] held_busy;
  logic [NUM_STREAMS-1:0] wr_busy;
  logic wr_err_valid;
  logic [STREAM_BITS-1:0] wr_err_stream;
  logic held_unit_busy;
  logic wr_issue_busy;

  // reset synchronizers, and each domain's copy of the other domain's reset
  dru_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst(core_rst)
  );

  dru_reset_sync u_fabric_reset_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .rst(fabric_rst)
  );

  dru_sync u_core_reset_fabric (
    .clk(fabric_clk),
    .rst(1'b0),
    .d(core_rst),
    .q(core_rst_fabric)
  );

  dru_sync u_fabric_reset_core (
    .clk(core_clk),
    .rst(1'b0),
    .d(fabric_rst),
    .q(fabric_rst_core)
  );

  // root clock gate enables
  // A group's clock runs in the cycle after it is busy or a valid arrives at its inputs. Ready outputs towards
  // other groups are ANDed with the enable, so a valid that arrives while the clock is off waits one cycle and
  // is taken at the first edge that the gate passes. Lines from the aligner, its done and error pulses, write
  // errors, descriptor pushes and status requests have no ready, so the sending unit's busy, which rises at
  // least one cycle before such a pulse, is part of the receiving group's enable.
  always_ff @(posedge core_clk) begin
    read_enable <= core_rst | rd_issue_busy | stage_busy | align_busy | chunk_valid | axi_rvalid;
    write_enable <= core_rst | held_unit_busy | wr_issue_busy | align_busy | full_valid | part_valid | flush_valid
                    | axi_bvalid;
    control_enable <= core_rst | stream_table_busy | sched_busy | splitter_busy | xlat_busy | fault_busy | ckpt_busy
                      | desc_in_busy | csr_busy | cmd_valid | align_busy | wr_issue_busy | xlat_rsp_valid;
  end

  dru_clock_gate u_read_clock_gate (
    .clk(core_clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  dru_clock_gate u_write_clock_gate (
    .clk(core_clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  dru_clock_gate u_control_clock_gate (
    .clk(core_clk),
    .enable(control_enable),
    .test_enable(scan_en),
    .gclk(control_clk)
  );

  // stage gate of the held unit
  // The held unit is idle while every line is full. Its enable register carries the unit's busy flag and the
  // reset, and the gate also opens at once on a partial line or a flush, which have no ready.
  always_ff @(posedge core_clk) begin
    held_enable_q <= core_rst | held_unit_busy | part_valid | flush_valid;
  end

  assign held_enable = held_enable_q | part_valid | flush_valid;

  dru_clock_gate u_held_clock_gate (
    .clk(write_clk),
    .enable(held_enable),
    .test_enable(scan_en),
    .gclk(held_clk)
  );

  // ready outputs between groups
  // axi_rready, axi_bready and xlat_rsp_ready stay as their units drive them, so that each port is driven from a
  // register; a response arrives only for a request that keeps its group busy until the response is taken.
  assign cmd_ready = stream_table_cmd_ready & control_enable;
  assign chunk_ready = rd_issue_chunk_ready & read_enable;
  assign flush_ready = held_flush_ready & write_enable & held_enable;

  // control registers and crossings, free clocks
  dru_csr #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_csr (
    .fabric_clk(fabric_clk),
    .fabric_rst(fabric_rst),
    .core_rst_fabric(core_rst_fabric),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .fabric_rst_core(fabric_rst_core),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr[7:2]),
    .ahb_htrans(ahb_htrans[1]),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_stream(cmd_stream),
    .stat_valid(stat_valid),
    .stat_addr(stat_addr),
    .stat_stream(stat_stream),
    .stat_rsp_valid(stat_rsp_valid),
    .stat_rsp_data(stat_rsp_data),
    .core_busy(csr_busy)
  );

  // descriptor intake, free clock
  dru_desc_in #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_desc_in (
    .clk(core_clk),
    .rst(core_rst),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .queue_count(queue_count),
    .queue_head(queue_head),
    .push_valid(push_valid),
    .push_stream(push_stream),
    .push_desc_id(push_desc_id),
    .cache_read_valid(cache_read_valid),
    .cache_read_address(cache_read_address),
    .cache_read_grant(cache_read_grant),
    .cache_read_data(cache_read_data),
    .cache_write_valid(cache_write_valid),
    .cache_write_slot(cache_write_slot),
    .bad_desc(bad_desc),
    .push_pending(push_pending),
    .busy(desc_in_busy)
  );

  // control group
  dru_stream_table #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_stream_table (
    .clk(control_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(stream_table_cmd_ready),
    .cmd_op(cmd_op),
    .cmd_stream(cmd_stream),
    .stat_valid(stat_valid),
    .stat_addr(stat_addr),
    .stat_stream(stat_stream),
    .stat_rsp_valid(stat_rsp_valid),
    .stat_rsp_data(stat_rsp_data),
    .push_valid(push_valid),
    .push_stream(push_stream),
    .push_desc_id(push_desc_id),
    .bad_desc(bad_desc),
    .alloc_valid(alloc_valid),
    .alloc_stream(alloc_stream),
    .alloc_issue_offset(alloc_issue_offset),
    .alloc_last(alloc_last),
    .zero_valid(zero_valid),
    .zero_stream(zero_stream),
    .head_id_valid(head_id_valid),
    .head_id_stream(head_id_stream),
    .head_id(head_id),
    .pop_valid(pop_valid),
    .pop_stream(pop_stream),
    .pop_dispatched(pop_dispatched),
    .pop_last(pop_last),
    .done_valid(done_valid),
    .done_two(done_two),
    .done_stream(done_stream),
    .wr_busy(wr_busy),
    .rd_err_valid(rd_err_valid),
    .rd_err_stream(rd_err_stream),
    .wr_err_valid(wr_err_valid),
    .wr_err_stream(wr_err_stream),
    .stop_write_valid(stop_write_valid),
    .stop_write_stream(stop_write_stream),
    .stop_write_lower(stop_write_lower),
    .stop_write_offset(stop_write_offset),
    .stop_write_side(stop_write_side),
    .kill(kill),
    .running(running),
    .error_raise(error_raise),
    .error_raise_kind(error_raise_kind),
    .request_waiting(request_waiting),
    .flush_valid(flush_valid),
    .flush_ready(flush_ready),
    .flush_stream(flush_stream),
    .count_write_valid(count_write_valid),
    .count_write_stream(count_write_stream),
    .count_write_data(count_write_data),
    .count_read_valid(count_read_valid),
    .dptr_read_valid(dptr_read_valid),
    .poff_read_valid(poff_read_valid),
    .read_stream(read_stream),
    .count_read_data(count_read_data),
    .dptr_read_data(dptr_read_data),
    .poff_read_data(poff_read_data),
    .stream_state(stream_state),
    .queue_count(queue_count),
    .queue_head(queue_head),
    .issue_offset(issue_offset),
    .issue_fresh(issue_fresh),
    .stop_valid(stop_valid),
    .stop_offset(stop_offset),
    .stop_side(stop_side),
    .head_desc_id(head_desc_id),
    .eligible(eligible),
    .followable(followable),
    .refresh(refresh),
    .split_pending(split_busy),
    .stop_pending(check_valid),
    .push_pending(push_pending),
    .busy(stream_table_busy)
  );

  dru_sched #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_sched (
    .clk(control_clk),
    .rst(core_rst),
    .eligible(eligible),
    .refresh(refresh),
    .split_busy(split_busy),
    .split_stream(split_stream),
    .pick_valid(pick_valid),
    .pick_stream(pick_stream),
    .pick_take(pick_take),
    .busy(sched_busy)
  );

  dru_splitter #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_splitter (
    .clk(control_clk),
    .rst(core_rst),
    .pick_valid(pick_valid),
    .pick_stream(pick_stream),
    .pick_take(pick_take),
    .eligible(eligible),
    .followable(followable),
    .refresh(refresh),
    .queue_head(queue_head),
    .issue_offset(issue_offset),
    .issue_fresh(issue_fresh),
    .cache_read_valid(cache_read_valid),
    .cache_read_address(cache_read_address),
    .cache_read_grant(cache_read_grant),
    .cache_read_data(cache_read_data),
    .cache_write_valid(cache_write_valid),
    .cache_write_slot(cache_write_slot),
    .kill(kill),
    .fault_valid(fault_valid),
    .fault_stream(fault_stream),
    .check_valid(check_valid),
    .check_stream(check_stream),
    .alloc_ready(alloc_ready),
    .alloc_valid(alloc_valid),
    .alloc_stream(alloc_stream),
    .alloc_start(alloc_start),
    .alloc_issue_offset(alloc_issue_offset),
    .alloc_src_va(alloc_src_va),
    .alloc_dst_va(alloc_dst_va),
    .alloc_len(alloc_len),
    .alloc_first(alloc_first),
    .alloc_last(alloc_last),
    .alloc_chain(alloc_chain),
    .alloc_desc_id(alloc_desc_id),
    .alloc_slot(alloc_slot),
    .zero_valid(zero_valid),
    .zero_stream(zero_stream),
    .head_id_valid(head_id_valid),
    .head_id_stream(head_id_stream),
    .head_id(head_id),
    .split_busy(split_busy),
    .split_stream(split_stream),
    .busy(splitter_busy)
  );

  dru_xlat #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_xlat (
    .clk(control_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .alloc_ready(alloc_ready),
    .alloc_valid(alloc_valid),
    .alloc_stream(alloc_stream),
    .alloc_start(alloc_start),
    .alloc_src_va(alloc_src_va),
    .alloc_dst_va(alloc_dst_va),
    .alloc_len(alloc_len),
    .alloc_first(alloc_first),
    .alloc_last(alloc_last),
    .alloc_chain(alloc_chain),
    .alloc_desc_id(alloc_desc_id),
    .alloc_slot(alloc_slot),
    .xlat_req_valid(xlat_req_valid),
    .xlat_req_ready(xlat_req_ready),
    .xlat_req_vpn(xlat_req_vpn),
    .xlat_req_write(xlat_req_write),
    .xlat_req_tag(xlat_req_tag),
    .xlat_rsp_valid(xlat_rsp_valid),
    .xlat_rsp_ready(xlat_rsp_ready),
    .xlat_rsp_tag(xlat_rsp_tag),
    .xlat_rsp_ppn(xlat_rsp_ppn),
    .xlat_rsp_fault(xlat_rsp_fault),
    .chunk_valid(chunk_valid),
    .chunk_ready(chunk_ready),
    .chunk(chunk),
    .pop_valid(pop_valid),
    .pop_stream(pop_stream),
    .pop_dispatched(pop_dispatched),
    .pop_last(pop_last),
    .kill(kill),
    .running(running),
    .fault_valid(fault_valid),
    .fault_tag(fault_tag),
    .fault_stream(fault_stream),
    .fault_start(fault_start),
    .fault_src_offset(fault_src_offset),
    .fault_dst_offset(fault_dst_offset),
    .fault_desc_id(fault_desc_id),
    .fault_slot(fault_slot),
    .prq_tag(prq_tag),
    .prq_stream(prq_stream),
    .prq_vpn(prq_vpn),
    .prq_desc_id(prq_desc_id),
    .prq_start(prq_start),
    .release_valid(release_valid),
    .release_tag(release_tag),
    .send_valid(send_valid),
    .send_tag(send_tag),
    .alloc_pending(split_busy),
    .busy(xlat_busy)
  );

  dru_fault #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_fault (
    .clk(control_clk),
    .rst(core_rst),
    .fault_valid(fault_valid),
    .fault_tag(fault_tag),
    .fault_stream(fault_stream),
    .fault_start(fault_start),
    .fault_src_offset(fault_src_offset),
    .fault_dst_offset(fault_dst_offset),
    .fault_desc_id(fault_desc_id),
    .fault_slot(fault_slot),
    .stream_state(stream_state),
    .stop_valid(stop_valid),
    .stop_offset(stop_offset),
    .stop_side(stop_side),
    .head_desc_id(head_desc_id),
    .error_raise(error_raise),
    .error_raise_kind(error_raise_kind),
    .stop_write_valid(stop_write_valid),
    .stop_write_stream(stop_write_stream),
    .stop_write_lower(stop_write_lower),
    .stop_write_offset(stop_write_offset),
    .stop_write_side(stop_write_side),
    .check_valid(check_valid),
    .check_stream(check_stream),
    .release_valid(release_valid),
    .release_tag(release_tag),
    .send_valid(send_valid),
    .send_tag(send_tag),
    .prq_tag(prq_tag),
    .prq_stream(prq_stream),
    .prq_vpn(prq_vpn),
    .prq_desc_id(prq_desc_id),
    .prq_start(prq_start),
    .ckpt_write_valid(ckpt_write_valid),
    .ckpt_write_stream(ckpt_write_stream),
    .dptr_write_data(dptr_write_data),
    .poff_write_data(poff_write_data),
    .prq_valid(prq_valid),
    .prq_ready(prq_ready),
    .prq_data(prq_data),
    .request_waiting(request_waiting),
    .busy(fault_busy)
  );

  dru_ckpt #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_ckpt (
    .clk(control_clk),
    .count_write_valid(count_write_valid),
    .count_write_stream(count_write_stream),
    .count_write_data(count_write_data),
    .fault_write_valid(ckpt_write_valid),
    .fault_write_stream(ckpt_write_stream),
    .dptr_write_data(dptr_write_data),
    .poff_write_data(poff_write_data),
    .count_read_valid(count_read_valid),
    .dptr_read_valid(dptr_read_valid),
    .poff_read_valid(poff_read_valid),
    .read_stream(read_stream),
    .count_read_data(count_read_data),
    .dptr_read_data(dptr_read_data),
    .poff_read_data(poff_read_data),
    .busy(ckpt_busy)
  );

  // read group
  dru_rd_issue u_rd_issue (
    .clk(read_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .chunk_valid(chunk_valid),
    .chunk_ready(rd_issue_chunk_ready),
    .chunk(chunk),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arid(axi_arid),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .credit_return(credit_return),
    .info_valid(info_valid),
    .info_ready(info_ready),
    .info_stream(info_stream),
    .info_dst_line(info_dst_line),
    .info_src_offset(info_src_offset),
    .info_dst_offset(info_dst_offset),
    .info_len(info_len),
    .info_desc_last(info_desc_last),
    .info_chain(info_chain),
    .info_cont(info_cont),
    .info_join(info_join),
    .busy(rd_issue_busy)
  );

  dru_stage u_stage (
    .clk(read_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .src_error(src_error),
    .credit_return(credit_return),
    .busy(stage_busy)
  );

  dru_align u_align (
    .clk(read_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .src_error(src_error),
    .info_valid(info_valid),
    .info_ready(info_ready),
    .info_stream(info_stream),
    .info_dst_line(info_dst_line),
    .info_src_offset(info_src_offset),
    .info_dst_offset(info_dst_offset),
    .info_len(info_len),
    .info_desc_last(info_desc_last),
    .info_chain(info_chain),
    .info_cont(info_cont),
    .info_join(info_join),
    .line(line),
    .full_valid(full_valid),
    .full_afull(full_afull),
    .part_valid(part_valid),
    .part_afull(part_afull),
    .done_valid(done_valid),
    .done_two(done_two),
    .done_stream(done_stream),
    .rd_err_valid(rd_err_valid),
    .rd_err_stream(rd_err_stream),
    .busy(align_busy)
  );

  // write group
  dru_held #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_held (
    .clk(held_clk),
    .rst(core_rst),
    .part_valid(part_valid),
    .line(line),
    .part_afull(part_afull),
    .age_older(age_older),
    .age_live(age_live),
    .match_valid(match_valid),
    .match_addr(match_addr),
    .match_hit(match_hit),
    .prio_valid(prio_valid),
    .prio_ready(prio_ready),
    .prio_urgent(prio_urgent),
    .prio_addr(prio_addr),
    .prio_data(prio_data),
    .prio_strb(prio_strb),
    .prio_stream(prio_stream),
    .flush_valid(flush_valid),
    .flush_ready(held_flush_ready),
    .flush_stream(flush_stream),
    .held_busy(held_busy),
    .busy(held_unit_busy)
  );

  dru_wr_issue #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_wr_issue (
    .clk(write_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .full_valid(full_valid),
    .line(line),
    .full_afull(full_afull),
    .age_older(age_older),
    .age_live(age_live),
    .match_valid(match_valid),
    .match_addr(match_addr),
    .match_hit(match_hit),
    .prio_valid(prio_valid),
    .prio_ready(prio_ready),
    .prio_urgent(prio_urgent),
    .prio_addr(prio_addr),
    .prio_data(prio_data),
    .prio_strb(prio_strb),
    .prio_stream(prio_stream),
    .held_busy(held_busy),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awid(axi_awid),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .wr_busy(wr_busy),
    .wr_err_valid(wr_err_valid),
    .wr_err_stream(wr_err_stream),
    .busy(wr_issue_busy)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // inputs that the block does not use: every access is one word, responses come in order on ID 0, and the
  // scan inputs are connected when the chains are stitched
  logic unused_inputs;
  assign unused_inputs = ^{ahb_haddr[31:8], ahb_haddr[1:0], ahb_htrans[0], ahb_hsize, ahb_hburst, ahb_hprot,
                           axi_rlast, axi_rid, axi_bid, scan_in};

endmodule
