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

  // Bridge pins, each from or into a register in its I/O cell. The strobes
  // and enables start inactive because configuration loads every register
  // with its set or reset value, and these registers have no reset input.
  /* verilator lint_off PROCASSINIT */
  (* syn_useioff *) output logic [31:0] usb_data_out,
  (* syn_useioff *) output logic [31:0] usb_data_oe_n = '1,
  input  logic [31:0] usb_data_in,
  output logic [3:0]  usb_be_out,
  (* syn_useioff *) output logic [3:0]  usb_be_oe_n = '1,
  input  logic [3:0]  usb_be_in,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  (* syn_useioff *) output logic        usb_rd_n = 1'b1,
  (* syn_useioff *) output logic        usb_oe_n = 1'b1,
  (* syn_useioff *) output logic        usb_wr_n = 1'b1
  /* verilator lint_on PROCASSINIT */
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
  (* syn_useioff *) logic        rxf_q, txe_q;
  (* syn_useioff *) logic [31:0] data_in_q;
  (* syn_useioff *) logic [3:0]  be_in_q;

  always_ff @(posedge clk_usb) begin
    rxf_q     <= usb_rxf_n;
    txe_q     <= usb_txe_n;
    data_in_q <= usb_data_in;
    be_in_q   <= usb_be_in;
  end

  // Words that moved at the last edge
  logic read_strobe_q, write_strobe_q, word_in, word_out;

  assign word_in  = read_strobe_q && !rxf_q;
  assign word_out = write_strobe_q && !txe_q;

  // Drop a word without all byte enables, so that its frame fails its CRC
  assign down_valid = word_in && &be_in_q;
  assign down_data  = data_in_q;

  // Prefetch the next word into the fabric, because the RAM output is too
  // slow to reach the far data pins in one cycle
  logic        next_valid, take, enabled;
  logic [31:0] next_data;

  assign enabled  = usb_core_reset_n;
  assign up_ready = enabled && (!next_valid || take);

  always_ff @(posedge clk_usb) begin
    if (!usb_reset_n || !enabled) next_valid <= 1'b0;
    else if (up_ready)            next_valid <= up_valid;
    if (up_ready && up_valid) next_data <= up_data;
  end

  // Held word, refilled when empty or when it has just moved
  logic hold_valid;

  assign take = enabled && next_valid && (!hold_valid || word_out);

  always_ff @(posedge clk_usb) begin
    if (!usb_reset_n || !enabled) hold_valid <= 1'b0;
    else if (take)                hold_valid <= 1'b1;
    else if (word_out)            hold_valid <= 1'b0;
  end

  // The pin register has no clock enable, so it reloads from a fabric copy
  // of the held word in every cycle without a take. Both carry keep so that
  // synthesis cannot fold them into one register with an enable.
  (* keep *) logic [31:0] held_data;

  always_ff @(posedge clk_usb) begin
    if (take) held_data <= next_data;
  end

  for (genvar i = 0; i < 32; i++) begin : g_data_out
    (* keep *)
    always_ff @(posedge clk_usb) usb_data_out[i] <= take ? next_data[i] : held_data[i];
  end

  // Direction control
  typedef enum logic [2:0] {
    IDLE, READ_OPEN, READ, READ_CLOSE, DRIVE, WRITE_STROBE, WRITE_CHECK
  } state_t;

  localparam int BURST_W = $clog2(BURST + 1);

  state_t             state, state_next;
  logic               room, want_read, have_word, prefer_write, stop_write;
  logic [BURST_W-1:0] burst;

  // Compare the level a cycle ahead to keep the carry chain off the strobe
  // paths, and stop one word earlier to make up for it
  logic level_ok;

  always_ff @(posedge clk_usb) level_ok <= down_level < LEVEL_W'(FIFO_DEPTH - ROOM_MARGIN);

  assign room       = down_ready && level_ok;
  assign want_read  = enabled && !rxf_q && room;
  assign have_word  = take || (hold_valid && !word_out);
  assign stop_write = !enabled || !have_word
                   || (want_read && (txe_q || burst >= BURST_W'(BURST)));

  always_comb begin
    state_next = state;
    case (state)

      // Pick a direction, alternating when both are wanted
      IDLE: begin
        if (want_read && !(enabled && have_word && !txe_q && prefer_write)) state_next = READ_OPEN;
        else if (enabled && have_word && !txe_q)                             state_next = DRIVE;
      end

      // The bridge drives the bus from the edge after usb_oe_n falls
      READ_OPEN: state_next = READ;

      READ: begin
        if (!want_read || (have_word && burst >= BURST_W'(BURST))) state_next = READ_CLOSE;
      end

      // Leave one idle cycle before the bus is driven
      READ_CLOSE: state_next = IDLE;

      // Turn the bus round one cycle ahead of the first strobe
      DRIVE: state_next = enabled && have_word ? WRITE_STROBE : IDLE;

      WRITE_STROBE: state_next = WRITE_CHECK;

      // The strobe stays off for this cycle because usb_txe_n is seen a
      // cycle late through its input register. Whether the word moved is
      // known only now, and the next word must not be presented before.
      WRITE_CHECK: state_next = stop_write ? IDLE : WRITE_STROBE;

      default: state_next = IDLE;
    endcase

    // Stop reading at once when the core goes into reset
    if (!enabled && (state == READ_OPEN || state == READ)) state_next = READ_CLOSE;

    if (!usb_reset_n) state_next = IDLE;
  end

  always_ff @(posedge clk_usb) begin
    state <= state_next;
    if (!usb_reset_n) begin
      prefer_write <= 1'b0;
      burst        <= '0;
    end else begin
      if (state == IDLE) burst <= '0;
      if (state == READ) burst <= burst + 1'b1;
      if (state == WRITE_CHECK && word_out) burst <= burst + 1'b1;
      if (state_next == READ_CLOSE && state == READ) prefer_write <= have_word;
      if (state == WRITE_CHECK && stop_write)        prefer_write <= 1'b0;
    end
  end

  // Strobes and enables
  //
  // The strobes are Moore outputs of the state, so their I/O cell registers
  // load the value decoded from the next state and need no reset of their
  // own. The FSM follows the pins through its own state, since a pin register
  // must have no other load.
  logic next_reading, next_read_strobe, next_write_strobe, release_bus;

  assign next_reading      = state_next == READ_OPEN || state_next == READ;
  assign next_read_strobe  = state_next == READ;
  assign next_write_strobe = state_next == WRITE_STROBE;

  // The enables follow the current state instead, one cycle late, so that
  // their 36 pins are reached from registers alone. DRIVE turns the bus on
  // with the first strobe, and the bus is released one cycle after the
  // last write cycle.
  assign release_bus = !usb_reset_n
                    || !(state == DRIVE || state == WRITE_STROBE || state == WRITE_CHECK);

  always_ff @(posedge clk_usb) begin
    usb_oe_n       <= !next_reading;
    usb_rd_n       <= !next_read_strobe;
    usb_wr_n       <= !next_write_strobe;
    read_strobe_q  <= state == READ;
    write_strobe_q <= state == WRITE_STROBE;
  end

  // Keep one enable register per pin, because a merged register cannot
  // drive the tristate input of more than one pad
  for (genvar i = 0; i < 32; i++) begin : g_data_oe
    (* keep *)
    always_ff @(posedge clk_usb) usb_data_oe_n[i] <= release_bus;
  end

  for (genvar i = 0; i < 4; i++) begin : g_be_oe
    (* keep *)
    always_ff @(posedge clk_usb) usb_be_oe_n[i] <= release_bus;
  end

  // The byte enables are a constant 1, so their outputs have no register
  assign usb_be_out = 4'hF;

endmodule
