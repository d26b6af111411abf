// Register clock divider, FPGA

module smem_clock_divider (
  input  logic clk,
  input  logic reset_n,
  output logic divided_clk,
  output logic phase
);

  assign divided_clk = clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) phase <= 1'b0;
    else          phase <= !phase;
  end

endmodule
