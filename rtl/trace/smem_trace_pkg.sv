// Trace word and source numbers

package smem_trace_pkg;

  localparam int TRACE_W      = 72;
  localparam int STAMP_W      = 36;
  localparam int SOURCE_W     = 4;
  localparam int PAYLOAD_W    = 32;
  localparam int SOURCES      = 12;
  localparam int GROUPS       = 3;
  localparam int GROUP_SIZE   = 4;
  localparam int LOST_W       = 8;
  localparam int BUFFER_DEPTH = 4096;
  localparam int POINTER_W    = 13;

  // Deeper pre-trigger windows could be cut short by the ring overwrite
  localparam int PRE_MAX = BUFFER_DEPTH - 2;

  // source numbers
  localparam logic [SOURCE_W-1:0] SOURCE_ENGINE0      = 4'd0;
  localparam logic [SOURCE_W-1:0] SOURCE_CACHE_LOOKUP = 4'd4;
  localparam logic [SOURCE_W-1:0] SOURCE_CACHE_FILL   = 4'd5;
  localparam logic [SOURCE_W-1:0] SOURCE_REQUEST_A    = 4'd6;
  localparam logic [SOURCE_W-1:0] SOURCE_RETURN_A     = 4'd7;
  localparam logic [SOURCE_W-1:0] SOURCE_REQUEST_B    = 4'd8;
  localparam logic [SOURCE_W-1:0] SOURCE_RETURN_B     = 4'd9;
  localparam logic [SOURCE_W-1:0] SOURCE_HOLD         = 4'd10;
  localparam logic [SOURCE_W-1:0] SOURCE_LINK         = 4'd11;
  localparam logic [SOURCE_W-1:0] SOURCE_GAP0         = 4'd12;

  // The channel return carries the line number from beat 6 (bits 415:384)
  localparam int RETURN_LINE_BEAT = 6;

  typedef struct packed {
    logic [STAMP_W-1:0]   stamp;
    logic [SOURCE_W-1:0]  source;
    logic [PAYLOAD_W-1:0] payload;
  } trace_word_t;

endpackage
