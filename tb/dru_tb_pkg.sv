`timescale 1ns/1ps

package dru_tb_pkg;

  import dru_ref_pkg::*;

  ref_model model;
  bit verbose;

  // cycle counts, advanced by the top at each rising edge
  longint cyc;
  longint fabric_cyc;

  // memory behind both AXI4 ports, by line address
  logic [511:0] mem_data[longint unsigned];
  logic [63:0] mem_mask[longint unsigned];

  function automatic logic [511:0] mem_read_line(longint unsigned line);
    logic [511:0] data;
    data = init_line(line);
    if (mem_mask.exists(line)) begin
      for (int j = 0; j < 64; j++) begin
        if (mem_mask[line][j]) data[8*j +: 8] = mem_data[line][8*j +: 8];
      end
    end
    return data;
  endfunction

  function automatic logic [7:0] mem_read_byte(longint unsigned pa);
    longint unsigned line;
    line = pa >> 6;
    if (mem_mask.exists(line) && mem_mask[line][pa % 64]) return mem_data[line][8*(pa % 64) +: 8];
    return init_byte(pa);
  endfunction

  function automatic bit mem_written(longint unsigned pa);
    longint unsigned line;
    line = pa >> 6;
    return mem_mask.exists(line) && mem_mask[line][pa % 64];
  endfunction

  function automatic void mem_write_line(longint unsigned line, logic [511:0] data, logic [63:0] strb);
    if (!mem_mask.exists(line)) begin
      mem_data[line] = '0;
      mem_mask[line] = '0;
    end
    for (int j = 0; j < 64; j++) begin
      if (strb[j]) mem_data[line][8*j +: 8] = data[8*j +: 8];
    end
    mem_mask[line] |= strb;
  endfunction

  // W transfers to each line
  int line_writes[longint unsigned];

  // peer model settings
  int rd_latency = 96;
  int wr_latency = 100;
  int xlat_latency = 8;
  int rd_jitter;
  int wr_jitter;
  int xlat_jitter;
  int r_gap = 1;
  int ar_ready_pct = 100;
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int xlat_ready_pct = 100;
  int prq_ready_pct = 100;
  bit ar_block;
  bit aw_block;
  bit w_block;
  bit xlat_block;
  bit prq_block;
  bit bus_stall;
  bit desc_paced;

  function automatic bit chance(int pct);
    if (pct >= 100) return 1;
    if (pct <= 0) return 0;
    return ($urandom % 100) < pct;
  endfunction

  // translation faults, by {write, vpn}, and extra response delay
  bit fault_page[longint unsigned];
  int xlat_extra[longint unsigned];

  function automatic longint unsigned page_key(longint unsigned vpn, bit write);
    return {vpn[51:0], 11'b0, write};
  endfunction

  // one-shot error responses, by physical line, giving the stream
  int rd_err_line[longint unsigned];
  int wr_err_line[longint unsigned];

  // events seen at the ports
  typedef struct {
    longint unsigned vpn;
    bit write;
    longint cycle;
    bit matched;
  } fault_ev_t;

  typedef struct {
    int kind;
    int stream;
    longint cycle;
    bit matched;
  } err_ev_t;

  typedef struct {
    logic [127:0] data;
    longint cycle;
  } prq_ev_t;

  fault_ev_t fault_log[$];
  err_ev_t err_log[$];
  prq_ev_t prq_log[$];
  int last_fault_index = -1;

  // fault path timing, checked when armed by a test
  bit fault_timing_armed;
  bit fault_timing_waiting;
  longint fault_timing_start;
  int fault_timing_worst = -1;

  // activity, for waits on a quiet design
  longint last_activity;
  int rd_bursts_open;
  int wr_open;
  int xlat_open;

  // write throughput, with the R beats and AR handshakes of the same window
  longint r_beats;
  longint ar_count;
  longint ar_beats;
  longint open_beats_sum;
  longint window_lo_open;
  longint window_hi_open;
  longint window_lo_beats;
  longint window_hi_beats;
  longint window_lo_ars;
  longint window_hi_ars;
  longint bytes_written;
  longint lines_written;
  longint window_lo;
  longint window_hi;
  longint window_lo_cycle = -1;
  longint window_hi_cycle = -1;
  longint window_lo_bytes;
  longint window_hi_bytes;
  realtime window_lo_time;
  realtime window_hi_time;

  // control port requests
  class ahb_req;
    bit write;
    logic [31:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic [2:0] size = 3'd2;
    int resp;        // 0 OKAY, 1 ERROR, 2 abandoned by a fabric reset, 3 timed out
    bit done;
    bit at_release;  // start as fabric_rst_n rises
    bit ghost;       // present an address phase with hready low first
    int wait_cycles;
    realtime start_ns;

    function new();
      write = 0;
      addr = '0;
      wdata = '0;
      rdata = '0;
      size = 3'd2;
      resp = 0;
      done = 0;
      at_release = 0;
      ghost = 0;
      wait_cycles = 0;
      start_ns = 0;
    endfunction
  endclass

  ahb_req ahb_q[$];

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABANDONED = 2;
  localparam int RESP_TIMEOUT = 3;

  // descriptors waiting for the link
  desc_rec desc_q[$];

  // gate-level runs start every variable at random, so each is set here
  function automatic void init_bench();
    errors = 0;
    errors_shown = 0;
    verbose = 0;
    cyc = 0;
    fabric_cyc = 0;
    mem_data.delete();
    mem_mask.delete();
    line_writes.delete();
    rd_latency = 96;
    wr_latency = 100;
    xlat_latency = 8;
    rd_jitter = 0;
    wr_jitter = 0;
    xlat_jitter = 0;
    r_gap = 1;
    ar_ready_pct = 100;
    aw_ready_pct = 100;
    w_ready_pct = 100;
    xlat_ready_pct = 100;
    prq_ready_pct = 100;
    ar_block = 0;
    aw_block = 0;
    w_block = 0;
    xlat_block = 0;
    prq_block = 0;
    bus_stall = 0;
    desc_paced = 0;
    fault_page.delete();
    xlat_extra.delete();
    rd_err_line.delete();
    wr_err_line.delete();
    fault_log.delete();
    err_log.delete();
    prq_log.delete();
    last_fault_index = -1;
    fault_timing_armed = 0;
    fault_timing_waiting = 0;
    fault_timing_start = 0;
    fault_timing_worst = -1;
    last_activity = 0;
    rd_bursts_open = 0;
    wr_open = 0;
    xlat_open = 0;
    r_beats = 0;
    ar_count = 0;
    ar_beats = 0;
    open_beats_sum = 0;
    window_lo_open = 0;
    window_hi_open = 0;
    window_lo_beats = 0;
    window_hi_beats = 0;
    window_lo_ars = 0;
    window_hi_ars = 0;
    bytes_written = 0;
    lines_written = 0;
    window_lo = 0;
    window_hi = 0;
    window_lo_cycle = -1;
    window_hi_cycle = -1;
    window_lo_bytes = 0;
    window_hi_bytes = 0;
    window_lo_time = 0;
    window_hi_time = 0;
    ahb_q.delete();
    desc_q.delete();
  endfunction

endpackage
