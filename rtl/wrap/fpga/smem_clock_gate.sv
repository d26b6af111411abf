// Clock gate, FPGA

module smem_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk,
  output logic clock_enable
);

  assign gated_clk    = clk;
  assign clock_enable = enable;

endmodule
