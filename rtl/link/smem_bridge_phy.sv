// FIFO bridge PHY

module smem_bridge_phy #(
  parameter int FIFO_DEPTH = 512,
  parameter int BURST      = 128
) (
  input  logic        clk_usb,
  input  logic        usb_reset_n,
  input  logic        usb_core_reset_n,
  input  logic        clk_core,
  input  logic        core_reset_n,

  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [31:0] rx_data,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [31:0] tx_data,

  output logic [31:0] usb_data_out,
  output logic        usb_data_oe,
  input  logic [31:0] usb_data_in,
  output logic [3:0]  usb_be_out,
  input  logic [3:0]  usb_be_in,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,
  output logic        usb_wr_n
);

  localparam int LEVEL_W = $clog2(FIFO_DEPTH) + 1;

  // Stop reading while this many words can still arrive or sit uncounted
  // in the level: two strobe cycles, the input register and the level lag.
  localparam int ROOM_MARGIN = 16;

  // Async FIFOs
  logic               down_valid, down_ready;
  logic [31:0]        down_data;
  logic [LEVEL_W-1:0] down_level;
  logic               up_valid, up_ready;
  logic [31:0]        up_data;

  smem_fifo_async #(.WIDTH(32), .DEPTH(FIFO_DEPTH)) u_down (
    .write_clk  (clk_usb),
    .write_reset(!usb_reset_n),
    .write_valid(down_valid),
    .write_ready(down_ready),
    .write_data (down_data),
    .write_level(down_level),
    .read_clk   (clk_core),
    .read_reset (!core_reset_n),
    .read_valid (rx_valid),
    .read_ready (rx_ready),
    .read_data  (rx_data),
    .read_level ()
  );

  smem_fifo_async #(.WIDTH(32), .DEPTH(FIFO_DEPTH)) u_up (
    .write_clk  (clk_core),
    .write_reset(!core_reset_n),
    .write_valid(tx_valid),
    .write_ready(tx_ready),
    .write_data (tx_data),
    .write_level(),
    .read_clk   (clk_usb),
    .read_reset (!usb_reset_n),
    .read_valid (up_valid),
    .read_ready (up_ready),
    .read_data  (up_data),
    .read_level ()
  );

  // Input registers
  logic        rxf_q, txe_q, be_ok_q;
  logic [31:0] data_in_q;
  logic        read_strobe_q, write_strobe_q;

  always_ff @(posedge clk_usb) begin
    rxf_q          <= usb_rxf_n;
    txe_q          <= usb_txe_n;
    data_in_q      <= usb_data_in;
    be_ok_q        <= &usb_be_in;
    read_strobe_q  <= !usb_oe_n && !usb_rd_n;
    write_strobe_q <= !usb_wr_n;
  end

  // Words that moved at the last edge
  logic word_in, word_out;

  assign word_in  = read_strobe_q && !rxf_q;
  assign word_out = write_strobe_q && !txe_q;

  // Drop a word without all byte enables, so that its frame fails its CRC
  assign down_valid = word_in && be_ok_q;
  assign down_data  = data_in_q;

  // Held word, refilled from the FIFO when empty or when it has just moved
  logic hold_valid, take, enabled;

  assign enabled  = usb_core_reset_n;
  assign take     = enabled && up_valid && (!hold_valid || word_out);
  assign up_ready = take;

  always_ff @(posedge clk_usb) begin
    if (!usb_reset_n || !enabled) hold_valid <= 1'b0;
    else if (take)                hold_valid <= 1'b1;
    else if (word_out)            hold_valid <= 1'b0;
  end

  always_ff @(posedge clk_usb) begin
    if (take) usb_data_out <= up_data;
  end

  // Direction control
  typedef enum logic [2:0] {
    IDLE, READ_OPEN, READ, READ_CLOSE, WRITE_STROBE, WRITE_CHECK
  } state_t;

  localparam int BURST_W = $clog2(BURST + 1);

  state_t             state;
  logic               room, want_read, have_word, prefer_write, stop_write;
  logic [BURST_W-1:0] burst;

  assign room       = down_ready && down_level <= LEVEL_W'(FIFO_DEPTH - ROOM_MARGIN);
  assign want_read  = enabled && !rxf_q && room;
  assign have_word  = take || (hold_valid && !word_out);
  assign stop_write = !enabled || !have_word
                   || (want_read && (txe_q || burst >= BURST_W'(BURST)));

  always_ff @(posedge clk_usb) begin
    if (!usb_reset_n) begin
      state        <= IDLE;
      usb_oe_n     <= 1'b1;
      usb_rd_n     <= 1'b1;
      usb_wr_n     <= 1'b1;
      usb_data_oe  <= 1'b0;
      prefer_write <= 1'b0;
      burst        <= '0;
    end else begin
      case (state)

        // Pick a direction, alternating when both are wanted
        IDLE: begin
          burst <= '0;
          if (want_read && !(enabled && have_word && !txe_q && prefer_write)) begin
            usb_oe_n <= 1'b0;
            state    <= READ_OPEN;
          end else if (enabled && have_word && !txe_q) begin
            usb_data_oe <= 1'b1;
            usb_wr_n    <= 1'b0;
            state       <= WRITE_STROBE;
          end
        end

        // The bridge drives the bus from the edge after usb_oe_n falls
        READ_OPEN: begin
          usb_rd_n <= 1'b0;
          state    <= READ;
        end

        READ: begin
          burst <= burst + 1'b1;
          if (!want_read || (have_word && burst >= BURST_W'(BURST))) begin
            usb_oe_n     <= 1'b1;
            usb_rd_n     <= 1'b1;
            prefer_write <= have_word;
            state        <= READ_CLOSE;
          end
        end

        // Leave one idle cycle before the bus is driven
        READ_CLOSE: state <= IDLE;

        WRITE_STROBE: begin
          usb_wr_n <= 1'b1;
          state    <= WRITE_CHECK;
        end

        // The strobe stays off for this cycle because usb_txe_n is seen a
        // cycle late through its input register. Whether the word moved is
        // known only now, and the next word must not be presented before.
        WRITE_CHECK: begin
          if (word_out) burst <= burst + 1'b1;
          if (stop_write) begin
            usb_data_oe  <= 1'b0;
            prefer_write <= 1'b0;
            state        <= IDLE;
          end else begin
            usb_wr_n <= 1'b0;
            state    <= WRITE_STROBE;
          end
        end

        default: state <= IDLE;
      endcase

      // Stop reading at once when the core goes into reset
      if (!enabled && (state == READ_OPEN || state == READ)) begin
        usb_oe_n <= 1'b1;
        usb_rd_n <= 1'b1;
        state    <= READ_CLOSE;
      end
    end
  end

  assign usb_be_out = 4'hF;

endmodule
