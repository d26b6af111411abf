// Bridge clock monitor

module smem_clock_monitor #(
  parameter int LOSS_CYCLES   = 64,
  parameter int GOOD_CHANGES  = 32,
  parameter int SPACING_MIN   = 3,
  parameter int SPACING_MAX   = 5
) (
  input  logic clk_usb,

  input  logic clk_osc,
  input  logic osc_reset_n,
  output logic usb_alive,
  output logic loss_event
);

  // Free-running usb counter
  //
  // No reset may touch this counter, or the usb reset that it releases
  // would stop it. Bit 4 changes every 16 clk_usb cycles (160 ns, four
  // clk_osc cycles), far from the 2:1 ratio at which a toggle flop aliases.
  // The initial value matters only to simulation.
  logic [4:0] usb_count = '0;

  always_ff @(posedge clk_usb) usb_count <= usb_count + 1'b1;

  // Watch bit 4 from the osc domain
  logic tick, tick_last, change;

  smem_sync_bit u_tick (.clk(clk_osc), .d(usb_count[4]), .q(tick));

  assign change = tick != tick_last;

  // Count the spacing of changes and the run of regular ones
  localparam int GAP_W = $clog2(LOSS_CYCLES + 1);
  localparam int RUN_W = $clog2(GOOD_CHANGES + 1);

  logic [GAP_W-1:0] gap;
  logic [RUN_W-1:0] run;

  always_ff @(posedge clk_osc or negedge osc_reset_n) begin
    if (!osc_reset_n) begin
      tick_last  <= 1'b0;
      gap        <= '0;
      run        <= '0;
      usb_alive  <= 1'b0;
      loss_event <= 1'b0;
    end else begin
      tick_last  <= tick;
      loss_event <= 1'b0;

      if (change) begin
        gap <= GAP_W'(1);
        if (gap >= GAP_W'(SPACING_MIN) && gap <= GAP_W'(SPACING_MAX)) begin
          if (run != RUN_W'(GOOD_CHANGES)) run <= run + 1'b1;
        end else begin
          run <= '0;
        end
      end else if (gap != GAP_W'(LOSS_CYCLES)) begin
        gap <= gap + 1'b1;
      end

      if (run == RUN_W'(GOOD_CHANGES)) usb_alive <= 1'b1;

      // Declare the clock lost after LOSS_CYCLES without a change
      if (!change && gap == GAP_W'(LOSS_CYCLES)) begin
        run        <= '0;
        usb_alive  <= 1'b0;
        loss_event <= usb_alive;
      end
    end
  end

endmodule
