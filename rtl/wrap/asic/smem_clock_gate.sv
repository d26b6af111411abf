// Clock gate, ASIC model

module smem_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk,
  output logic clock_enable
);

  logic enable_latched;

  // Latch the enable while clk is low so that gated_clk cannot glitch
  always_latch begin
    if (!clk) enable_latched = enable;
  end

  assign gated_clk    = clk & enable_latched;
  assign clock_enable = 1'b1;

endmodule
