// Gray-pointer async FIFO

module smem_fifo_async #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 512
) (
  input  logic                   write_clk,
  input  logic                   write_reset,
  input  logic                   write_valid,
  output logic                   write_ready,
  input  logic [WIDTH-1:0]       write_data,
  output logic [$clog2(DEPTH):0] write_level,

  input  logic                   read_clk,
  input  logic                   read_reset,
  output logic                   read_valid,
  input  logic                   read_ready,
  output logic [WIDTH-1:0]       read_data,
  output logic [$clog2(DEPTH):0] read_level
);

  localparam int ADDRESS_W = $clog2(DEPTH);

  typedef logic [ADDRESS_W:0] pointer_t;

  if (DEPTH < 4 || DEPTH != 2 ** ADDRESS_W) begin : g_depth_check
    $error("smem_fifo_async: DEPTH must be a power of two, at least 4");
  end

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t gray);
    pointer_t value;
    value[ADDRESS_W] = gray[ADDRESS_W];
    for (int j = ADDRESS_W - 1; j >= 0; j--) value[j] = value[j+1] ^ gray[j];
    return value;
  endfunction

  // Reset handshake
  //
  // The write side holds on either reset, or on a read-side hold that it has
  // not answered, and stays held until the read side has seen it. The read
  // side holds on either reset and while the write side holds. Both pointers
  // are zero together before either side runs again, and ready drops one
  // cycle before the pointers clear.

  logic write_hold;
  logic read_hold, read_seen, read_pending;

  logic w_read_reset, w_read_hold, w_read_seen, w_read_pending;
  logic r_write_reset, r_write_hold;

  smem_sync_bit u_w_read_reset   (.clk(write_clk), .d(read_reset),   .q(w_read_reset));
  smem_sync_bit u_w_read_hold    (.clk(write_clk), .d(read_hold),    .q(w_read_hold));
  smem_sync_bit u_w_read_seen    (.clk(write_clk), .d(read_seen),    .q(w_read_seen));
  smem_sync_bit u_w_read_pending (.clk(write_clk), .d(read_pending), .q(w_read_pending));
  smem_sync_bit u_r_write_reset  (.clk(read_clk),  .d(write_reset),  .q(r_write_reset));
  smem_sync_bit u_r_write_hold   (.clk(read_clk),  .d(write_hold),   .q(r_write_hold));

  // Write side hold
  logic w_request, w_active;

  assign w_request = write_reset || w_read_reset || w_read_pending;
  assign w_active  = !w_request && !write_hold && !w_read_hold;

  always_ff @(posedge write_clk) begin
    if (w_request)        write_hold <= 1'b1;
    else if (w_read_seen) write_hold <= 1'b0;
  end

  // Read side hold
  logic r_request, r_active, read_hold_next, read_seen_next;

  assign r_request = read_reset || r_write_reset || r_write_hold;
  assign r_active  = !r_request && !read_hold;

  always_comb begin
    read_hold_next = read_hold;
    if (r_request)      read_hold_next = 1'b1;
    else if (read_seen) read_hold_next = 1'b0;

    read_seen_next = read_seen;
    if (!read_hold || read_reset) read_seen_next = 1'b0;
    else if (r_write_hold)        read_seen_next = 1'b1;
  end

  // Keep pending in its own flop so the write side never sees a hold and a
  // seen flag that resolved in different cycles.
  always_ff @(posedge read_clk) begin
    read_hold    <= read_hold_next;
    read_seen    <= read_seen_next;
    read_pending <= read_hold_next && !read_seen_next;
  end

  // Pointer crossings
  pointer_t write_pointer, write_gray, w_read_gray;
  pointer_t read_pointer, read_gray, r_write_gray;

  for (genvar i = 0; i <= ADDRESS_W; i++) begin : g_pointer_sync
    smem_sync_bit u_to_read  (.clk(read_clk),  .d(write_gray[i]), .q(r_write_gray[i]));
    smem_sync_bit u_to_write (.clk(write_clk), .d(read_gray[i]),  .q(w_read_gray[i]));
  end

  // Write port
  //
  // The synchronized read pointer is decoded into a register and the used
  // count is registered too, so that ready leaves a flop. Both lag the read
  // side by a cycle, which only makes the FIFO look fuller.
  pointer_t w_read_pointer, w_used;
  logic     push;

  assign write_ready = w_active && !w_used[ADDRESS_W];
  assign write_level = w_active ? w_used : '0;
  assign push        = write_valid && write_ready;

  always_ff @(posedge write_clk) begin
    if (write_hold) begin
      write_pointer  <= '0;
      write_gray     <= '0;
      w_read_pointer <= '0;
      w_used         <= '0;
    end else begin
      w_read_pointer <= from_gray(w_read_gray);
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray    <= to_gray(write_pointer + 1'b1);
        w_used        <= write_pointer + 1'b1 - w_read_pointer;
      end else begin
        w_used        <= write_pointer - w_read_pointer;
      end
    end
  end

  // Read port, with the stored count registered in the same way
  pointer_t r_write_pointer, r_stored;
  logic     out_valid, fetch;

  assign read_valid = r_active && out_valid;
  assign fetch      = r_active && r_stored != '0 && (!out_valid || read_ready);
  assign read_level = r_active ? r_stored + pointer_t'(out_valid) : '0;

  always_ff @(posedge read_clk) begin
    if (read_hold) begin
      read_pointer    <= '0;
      read_gray       <= '0;
      r_write_pointer <= '0;
      r_stored        <= '0;
      out_valid       <= 1'b0;
    end else begin
      r_write_pointer <= from_gray(r_write_gray);
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= to_gray(read_pointer + 1'b1);
        r_stored     <= r_write_pointer - read_pointer - 1'b1;
      end else begin
        r_stored     <= r_write_pointer - read_pointer;
      end

      if (fetch)                         out_valid <= 1'b1;
      else if (read_valid && read_ready) out_valid <= 1'b0;
    end
  end

  // Storage
  smem_ram_dual_clock #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_ram (
    .write_clk    (write_clk),
    .write        (push),
    .write_address(write_pointer[ADDRESS_W-1:0]),
    .write_data   (write_data),
    .read_clk     (read_clk),
    .read         (fetch),
    .read_address (read_pointer[ADDRESS_W-1:0]),
    .read_data    (read_data)
  );

endmodule
