package dru_pkg;

  // sizes
  localparam int LINE_BYTES = 64;
  localparam int LINE_BITS = 512;
  localparam int PA_BITS = 52;
  localparam int VA_BITS = 64;
  localparam int LINE_ADDR_BITS = PA_BITS - 6;
  localparam int PPN_BITS = 40;
  localparam int VPN_BITS = 52;
  localparam int TAG_BITS = 4;
  localparam int STREAM_BITS = 5;
  localparam int AXI_ID_BITS = 4;
  localparam int CAND_SLOTS = 5;

  // descriptor fields on desc_data
  localparam int DESC_SRC_LO = 0;
  localparam int DESC_DST_LO = 64;
  localparam int DESC_LEN_LO = 128;
  localparam int DESC_STREAM_LO = 160;
  localparam int DESC_CHAIN_BIT = 165;
  localparam int DESC_ID_LO = 176;

  // page request kinds
  localparam logic [1:0] PRQ_FAULT = 2'd0;
  localparam logic [1:0] PRQ_READ_ERROR = 2'd1;
  localparam logic [1:0] PRQ_WRITE_ERROR = 2'd2;

  // stream commands
  localparam logic [2:0] CMD_NONE = 3'd0;
  localparam logic [2:0] CMD_ENABLE = 3'd1;
  localparam logic [2:0] CMD_DISABLE = 3'd2;
  localparam logic [2:0] CMD_RESUME = 3'd3;
  localparam logic [2:0] CMD_FLUSH = 3'd4;
  localparam logic [2:0] CMD_ABORT = 3'd5;

  // stream states as read in STREAM_STATUS
  localparam logic [2:0] ST_IDLE = 3'd0;
  localparam logic [2:0] ST_RUN = 3'd1;
  localparam logic [2:0] ST_STOPPING = 3'd2;
  localparam logic [2:0] ST_PAUSED = 3'd3;
  localparam logic [2:0] ST_ERROR = 3'd4;
  localparam logic [2:0] ST_ABORTING = 3'd5;

  // core registers read through the status crossing (AHB offsets)
  localparam logic [7:0] REG_STREAM_STATUS = 8'h14;
  localparam logic [7:0] REG_CKPT_COUNT = 8'h18;
  localparam logic [7:0] REG_CKPT_DPTR = 8'h1C;
  localparam logic [7:0] REG_CKPT_POFF = 8'h20;
  localparam logic [7:0] REG_CORE_STATUS = 8'h24;

  // chunk: part of one descriptor inside one source page and one destination page
  typedef struct packed {
    logic [STREAM_BITS-1:0] stream;
    logic [PA_BITS-1:0] src_pa;
    logic [PA_BITS-1:0] dst_pa;
    logic [12:0] len;
    logic desc_first;
    logic desc_last;
    logic chain;
  } chunk_t;

  // destination line from the aligner
  typedef struct packed {
    logic [STREAM_BITS-1:0] stream;
    logic [LINE_ADDR_BITS-1:0] addr;
    logic [LINE_BITS-1:0] data;
    logic [LINE_BYTES-1:0] mask;
    logic first;
    logic last;
    logic desc_last;
    logic chain;
  } line_t;

endpackage
