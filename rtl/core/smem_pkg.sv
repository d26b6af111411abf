// Seeding subsystem types

package smem_pkg;

  // sizes
  localparam int ENGINES      = 4;
  localparam int CONTEXTS     = 12;
  localparam int ENGINE_W     = 2;
  localparam int CONTEXT_W    = 4;
  localparam int READ_MAX     = 256;
  localparam int LENGTH_W     = 9;
  localparam int POS_W        = 26;
  localparam int LINE_NUM_W   = 18;
  localparam int LINE_W       = 512;
  localparam int CACHE_ROWS   = 512;
  localparam int CHANNEL_ID_W = 8;

  // Requests that an engine can still issue after req_hold is asserted.
  // Every arbiter queue keeps this much room above its almost-full level.
  localparam int REQ_HOLD_SLACK = 8;

  // Oldest reads without a record whose requests are urgent
  localparam int URGENT_READS = 2;

  // Match words that the reorder RAM holds behind the oldest read
  localparam int REORDER_WORDS = 4096;

  typedef logic [POS_W-1:0]      pos_t;
  typedef logic [LINE_NUM_W-1:0] line_num_t;
  typedef logic [LINE_W-1:0]     line_t;

  // checkpoint line fields
  localparam int LINE_SYMBOLS_LSB = 128;
  localparam int LINE_NUMBER_LSB  = 384;
  localparam int LINE_CHECK_LSB   = 416;
  localparam int LINE_LOAD_LSB    = 448;
  localparam logic [31:0] CRC32C_POLY = 32'h1EDC6F41;

  typedef struct packed {
    pos_t k;
    pos_t l;
    pos_t s;
  } biinterval_t;

  typedef struct packed {
    logic [ENGINE_W-1:0]  engine;
    logic [CONTEXT_W-1:0] context_id;
    logic                 half;
  } line_tag_t;

  // Requests of the reads in the priority window carry urgent
  typedef struct packed {
    logic      urgent;
    line_tag_t tag;
    line_num_t line;
  } line_req_t;

  typedef struct packed {
    line_tag_t tag;
    logic      fail;
    line_t     data;
  } line_rsp_t;

  typedef struct packed {
    pos_t                k;
    pos_t                l;
    pos_t                s;
    logic [LENGTH_W-1:0] start;
    logic [LENGTH_W-1:0] stop;
  } match_t;

  typedef struct packed {
    pos_t [3:0] count;
    pos_t       sentinel;
    pos_t       length;
  } index_regs_t;

  // link frame types
  localparam logic [7:0] FRAME_READS   = 8'h01;
  localparam logic [7:0] FRAME_INDEX   = 8'h02;
  localparam logic [7:0] FRAME_REG     = 8'h03;
  localparam logic [7:0] FRAME_RESUME  = 8'h04;
  localparam logic [7:0] FRAME_ACK     = 8'h05;
  localparam logic [7:0] FRAME_RESULT  = 8'h81;
  localparam logic [7:0] FRAME_REGRESP = 8'h82;
  localparam logic [7:0] FRAME_STATUS  = 8'h83;
  localparam logic [7:0] FRAME_TRACE   = 8'h84;
  localparam logic [31:0] FRAME_SYNC   = 32'h1ACFFC1D;

  // register addresses
  localparam logic [15:0] REG_ID              = 16'h0000;
  localparam logic [15:0] REG_CONTROL         = 16'h0001;
  localparam logic [15:0] REG_STATUS          = 16'h0002;
  localparam logic [15:0] REG_CHANNEL_CONTROL = 16'h0003;
  localparam logic [15:0] REG_INDEX_CONTROL   = 16'h0004;
  localparam logic [15:0] REG_LOAD_NUMBER     = 16'h0005;
  localparam logic [15:0] REG_BWT_LENGTH      = 16'h0006;
  localparam logic [15:0] REG_SENTINEL        = 16'h0007;
  localparam logic [15:0] REG_COUNT0          = 16'h0008;
  localparam logic [15:0] REG_TRACE_CONTROL   = 16'h0010;
  localparam logic [15:0] REG_TRACE_MASK      = 16'h0011;
  localparam logic [15:0] REG_COUNTER_BASE    = 16'h0100;
  localparam logic [31:0] DEVICE_ID           = 32'h534D4531;

  // CRC-32C, most significant bit first, one 32-bit word
  function automatic logic [31:0] crc32c_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] c;
    c = crc;
    for (int b = 31; b >= 0; b--) begin
      if (c[31] ^ word[b]) c = (c << 1) ^ CRC32C_POLY;
      else                 c = c << 1;
    end
    return c;
  endfunction

  // CRC-32C, most significant bit first, one 64-bit word
  function automatic logic [31:0] crc32c_dword(input logic [31:0] crc, input logic [63:0] word);
    return crc32c_word(crc32c_word(crc, word[63:32]), word[31:0]);
  endfunction

endpackage
