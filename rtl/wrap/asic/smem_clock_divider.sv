// Register clock divider, ASIC model

module smem_clock_divider (
  input  logic clk,
  input  logic reset_n,
  output logic divided_clk,
  output logic phase
);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) divided_clk <= 1'b0;
    else          divided_clk <= !divided_clk;
  end

  assign phase = 1'b1;

endmodule
